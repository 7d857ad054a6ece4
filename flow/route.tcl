# Detailed routing, and timing on parasitics extracted as sign-off does it

source flow/load_corners.tcl
source flow/extract.tcl
source flow/route_checks.tcl

set_routing_layers -signal $signal_layers
detailed_route -output_drc $out/7_route_drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] \
    -droute_end_iter $route_iterations -verbose 1
set antenna_faults [check_antennas -report_file $out/7_route_antennas.rpt]
save_stage 7_route
write_route_checks $out/7_route_checks.txt $antenna_faults

# The closure stage reads these parasitics.
extract_corners $out/7_route
read_constraints
report_corners 7_route
