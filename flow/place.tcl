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

# Reset tree
# The reset tree that the first repairs build strings up to 40 small buffers along
# detours to the far registers, which left recovery 0.38 ns short after routing.
# Rebuilt from the synchronizer's output on the legal placement, the farthest register
# is reached in 4.6 ns instead of 7.7 ns.
set block [ord::get_db_block]
set reset_buffers {}
set nets {}
foreach inst [$block getInsts] {
    if {[regexp {^u_rst_core\.stage\\?\[1\\?\]} [$inst getName]]} {
        lappend nets [[$inst findITerm Q] getNet]
    }
}
if {[llength $nets] != 1} {
    error "found [llength $nets] last stages of the core reset synchronizer"
}
while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![$iterm isInputSignal] || ![string match {sg13g2_buf_*} $master] && ![string match {sg13g2_mux2_*} $master]} {
            continue
        }
        if {[string match {sg13g2_buf_*} $master]} {
            lappend reset_buffers [$inst getName]
        }
        lappend nets [[$inst findITerm X] getNet]
    }
}
puts "reset tree: [llength $reset_buffers] buffers removed"
if {[llength $reset_buffers] > 0} {
    remove_buffers {*}$reset_buffers
}
estimate_parasitics -placement
repair_design -case_ports
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $place_setup_margin
repair_design -case_ports
remove_loadless_cells
detailed_placement
check_placement -verbose

# Spare cells kept
source flow/spares.tcl
check_spares

estimate_parasitics -placement
report_stage 4_place
save_stage 4_place
