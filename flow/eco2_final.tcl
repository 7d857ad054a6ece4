# Final views of ECO 2: DEF, netlist and parasitics of the spliced layout, with the new
# paths timed on them at both corners

source flow/load_corners.tcl
source flow/extract.tcl
source flow/route_checks.tcl

check_placement
set final $::env(FINAL_DIR)
file mkdir $final
write_def $final/$design.def
write_verilog $final/$design.v

set antenna_faults [check_antennas -report_file $out/8_eco2_antennas.rpt]
write_route_checks $out/8_eco2_checks.txt $antenna_faults

extract_corners $final/$design
read_constraints
report_corners 8_eco2

# New paths
set report $out/8_eco2_paths.rpt
close [open $report w]
set late [get_cells -of_objects [get_nets {u_seq.late_take u_seq.sync_q}] -filter "is_sequential"]
set late_inputs [get_pins -of_objects $late -filter "direction == input"]
set channels [get_pins {u_seq.announced_chan*/D u_seq.dwell_chan*/D}]
foreach corner {slow fast} {
    foreach delay {max min} {
        report_checks -corner $corner -path_delay $delay -to $late_inputs -fields {fanout cap slew} -digits 3 >> $report
        report_checks -corner $corner -path_delay $delay -to $channels -group_path_count 4 \
            -fields {fanout cap slew} -digits 3 >> $report
        report_checks -corner $corner -path_delay $delay -from [get_pins -of_objects $late -filter "direction == output"] \
            -fields {fanout cap slew} -digits 3 >> $report
    }
}
report_clock_latency -digits 3 -include_internal_latency >> $report
