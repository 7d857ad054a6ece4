# Final views of ECO 1: DEF, netlist and parasitics of the spliced layout, with the new
# paths timed on them at both corners

source flow/load_corners.tcl
source flow/extract.tcl
source flow/route_checks.tcl

check_placement
set final $::env(FINAL_DIR)
file mkdir $final
write_def $final/$design.def
write_verilog $final/$design.v

set antenna_faults [check_antennas -report_file $out/8_eco1_antennas.rpt]
write_route_checks $out/8_eco1_checks.txt $antenna_faults

extract_corners $final/$design
read_constraints
report_corners 8_eco1

# New paths
set report $out/8_eco1_paths.rpt
close [open $report w]
set flag [get_cells -of_objects [get_nets u_quality.hop_replaced] -filter "is_sequential"]
set flag_inputs [get_pins -of_objects $flag -filter "direction == input"]
foreach corner {slow fast} {
    foreach delay {max min} {
        report_checks -corner $corner -path_delay $delay -to $flag_inputs -fields {fanout cap slew} -digits 3 >> $report
        report_checks -corner $corner -path_delay $delay -through [get_nets eco1_status_data] \
            -fields {fanout cap slew} -digits 3 >> $report
        report_checks -corner $corner -path_delay $delay -through [get_nets eco1_offer] \
            -fields {fanout cap slew} -digits 3 >> $report
    }
}
report_clock_latency -digits 3 -include_internal_latency >> $report
