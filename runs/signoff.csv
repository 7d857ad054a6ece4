name,figure,value
hakea_ier,bench_hop_latency_max,4116
hakea_ier,bench_out_interval_max,16
hakea_ier,cell_area_um2,2.20204e+06
hakea_ier,core_area_um2,6.60361e+06
hakea_ier,die_area_um2,7.04302e+06
hakea_ier,excepted_endpoints,1954
hakea_ier,exceptions,10
hakea_ier,hold_slack_ns,0.104738
hakea_ier,max_delays_ns,27.8125
hakea_ier,period_ns,7.8125
hakea_ier,power_mw,94.1204
hakea_ier,setup_slack_ns,0.127104
hakea_ier,synth_cells,114860
hakea_ier,timed_endpoints,72590
hakea_ier,wire_length_um,9.40851e+06
hakea_ier_dual,bench_hop_latency_max,4112
hakea_ier_dual,bench_out_interval_max,16
hakea_ier_dual,cell_area_um2,1.19055e+06
hakea_ier_dual,core_area_um2,3.48915e+06
hakea_ier_dual,die_area_um2,3.8115e+06
hakea_ier_dual,die_aspect,1.4
hakea_ier_dual,excepted_endpoints,1612
hakea_ier_dual,exceptions,10
hakea_ier_dual,hold_slack_ns,0.056419
hakea_ier_dual,max_delays_ns,27.8125
hakea_ier_dual,period_ns,7.8125
hakea_ier_dual,power_mw,51.1882
hakea_ier_dual,setup_slack_ns,0.326826
hakea_ier_dual,synth_cells,61508
hakea_ier_dual,timed_endpoints,40582
hakea_ier_dual,wire_length_um,4.05239e+06
hakea_ier_eco1,bench_hop_latency_max,4116
hakea_ier_eco1,bench_out_interval_max,16
hakea_ier_eco1,cell_area_um2,2.20204e+06
hakea_ier_eco1,core_area_um2,6.60361e+06
hakea_ier_eco1,die_area_um2,7.04302e+06
hakea_ier_eco1,excepted_endpoints,1956
hakea_ier_eco1,exceptions,10
hakea_ier_eco1,hold_slack_ns,0.104738
hakea_ier_eco1,max_delays_ns,27.8125
hakea_ier_eco1,period_ns,7.8125
hakea_ier_eco1,power_mw,94.1325
hakea_ier_eco1,setup_slack_ns,0.127104
hakea_ier_eco1,synth_cells,114770
hakea_ier_eco1,timed_endpoints,72594
hakea_ier_eco1,wire_length_um,9.40977e+06
hakea_ier_eco2,bench_hop_latency_max,4116
hakea_ier_eco2,bench_out_interval_max,16
hakea_ier_eco2,cell_area_um2,2.20204e+06
hakea_ier_eco2,core_area_um2,6.60361e+06
hakea_ier_eco2,die_area_um2,7.04302e+06
hakea_ier_eco2,excepted_endpoints,1960
hakea_ier_eco2,exceptions,10
hakea_ier_eco2,hold_slack_ns,0.104738
hakea_ier_eco2,max_delays_ns,27.8125
hakea_ier_eco2,period_ns,7.8125
hakea_ier_eco2,power_mw,94.1571
hakea_ier_eco2,setup_slack_ns,0.127108
hakea_ier_eco2,synth_cells,114934
hakea_ier_eco2,timed_endpoints,72602
hakea_ier_eco2,wire_length_um,9.42014e+06
