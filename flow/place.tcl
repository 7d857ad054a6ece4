# Placement: global placement, design repair and legalization

source flow/load.tcl

# Tie cells
# Each tied SRAM pin gets a tie cell of its own next to the macro, in place of one
# constant net across the die.
repair_tie_fanout

# Port buffers
# buffer_ports leaves out the ports under case analysis, so test_mode and scan_en get
# theirs here, and repair_design builds their trees.
buffer_ports
foreach port {test_mode scan_en} {
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets $port] -buffer_name ${port}_buffer -net_name ${port}_buffered
}

global_placement -timing_driven -routability_driven -density $place_density

# Scan chains by location
source flow/stitch.tcl

# Design repair and legalization
estimate_parasitics -placement
repair_design -case_ports
detailed_placement

# Timing repair
# Setup is repaired on the legal placement, against ideal clocks, and the few cells
# that the repair adds are legalized after it. Repairing before the first
# legalization lost the gain again to cells that legalization moved by up to 100 um.
estimate_parasitics -placement
repair_timing -setup -setup_margin $place_setup_margin
repair_design -case_ports
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 4_place
save_stage 4_place
