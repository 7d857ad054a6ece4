name,figure,value
hakea_ier,bench_hop_latency_max,4116
hakea_ier,bench_out_interval_max,16
hakea_ier,cell_area_um2,2.26347e+06
hakea_ier,core_area_um2,9.01257e+06
hakea_ier,die_area_um2,9.5265e+06
hakea_ier,excepted_endpoints,1940
hakea_ier,exceptions,10
hakea_ier,hold_slack_ns,0.038479
hakea_ier,max_delays_ns,27.8125
hakea_ier,period_ns,7.8125
hakea_ier,power_mw,124.433
hakea_ier,setup_slack_ns,0.394979
hakea_ier,synth_cells,122747
hakea_ier,timed_endpoints,72370
hakea_ier,wire_length_um,8.61335e+06
