# Detailed routing and timing on extracted parasitics

source flow/load_corners.tcl

set_routing_layers -signal $signal_layers
detailed_route -output_drc $out/7_route_drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] \
    -droute_end_iter $route_iterations -verbose 1
check_antennas -report_file $out/7_route_antennas.rpt

set extraction_rules [file join $::env(FLOW_HOME) platforms ihp-sg13g2 rcx_patterns.rules]
extract_parasitics -ext_model_file $extraction_rules -for_timing
read_constraints
report_corners 7_route
save_stage 7_route
