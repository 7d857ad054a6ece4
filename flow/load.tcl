# Views, constraints and helpers shared by the layout stages

source flow/kit.tcl
# Settings of the level: the four-lane block's, unless the make include of another
# level names its own file
if {[info exists ::env(LEVEL_SETTINGS)]} {
    source $::env(LEVEL_SETTINGS)
} else {
    source flow/settings.tcl
}
source flow/repair.tcl

set out $::env(STAGE_DIR)

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
foreach lib [dict get $corner_libs $slow_corner] {
    read_liberty $lib
}

if {[info exists ::env(STAGE_INPUT)]} {
    read_db $::env(STAGE_INPUT)
} else {
    read_verilog $::env(NETLIST)
    link_design $design
}

read_sdc $::env(SDC_FUNC)
source [file join $::env(FLOW_HOME) platforms ihp-sg13g2 setRC.tcl]
set_dont_use $dont_use_cells

proc save_stage {name} {
    write_db $::out/$name.odb
    write_def $::out/$name.def
}

proc report_stage {name} {
    set report $::out/$name.rpt
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set summary [open $report w]
    puts $summary "die [expr {[$die dx] / double($dbu)}] x [expr {[$die dy] / double($dbu)}] um"
    puts $summary "instances [llength [$block getInsts]]"
    close $summary
    report_design_area >> $report
    report_tns -digits 3 >> $report
    report_wns -digits 3 >> $report
    report_worst_slack -max -digits 3 >> $report
    report_worst_slack -min -digits 3 >> $report
    report_checks -path_delay max -group_path_count 20 -format end >> $report
    report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 3 >> $report
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
}
