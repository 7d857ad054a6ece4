# Views at the slow and the fast corner, for the stages from the clock tree on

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

define_corners slow fast
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
foreach {corner kit_corner} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
    foreach lib [dict get $corner_libs $kit_corner] {
        read_liberty -corner $corner $lib
    }
}

read_db $::env(STAGE_INPUT)

# Modes
# Both modes are timed at both corners, so that repair sees the scan shift links too.
# The SDC propagates the clocks and moves the port budgets with the tree once it stands.
proc read_constraints {} {
    read_sdc -mode func $::env(SDC_FUNC)
    read_sdc -mode shift $::env(SDC_SHIFT)
}
set ::clock_tree_built [expr {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)}]
set_mode func
read_constraints
foreach {corner kit_corner} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
    define_scene shift_$corner -mode shift -liberty [dict get $corner_libs $kit_corner]
}
set_mode func
source [file join $::env(FLOW_HOME) platforms ihp-sg13g2 setRC.tcl]
set_dont_use $dont_use_cells

proc save_stage {name} {
    write_db $::out/$name.odb
    write_def $::out/$name.def
}

proc append_line {file text} {
    set channel [open $file a]
    puts $channel $text
    close $channel
}

# Slack figures by corner, one line each for the run table, and the worst paths
proc report_corners {name} {
    set report $::out/$name.rpt
    close [open $report w]
    append_line $report "instances [llength [[ord::get_db_block] getInsts]]"
    report_design_area >> $report
    foreach scene {slow fast shift_slow shift_fast} {
        set setup [worst_slack -max -scene $scene]
        set hold [worst_slack -min -scene $scene]
        set setup_total [total_negative_slack -max -scene $scene]
        set hold_total [total_negative_slack -min -scene $scene]
        append_line $report [format "slack %s setup %.3f tns %.3f hold %.3f tns %.3f" \
            $scene $setup $setup_total $hold $hold_total]
    }
    report_clock_latency -digits 3 >> $report
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
    foreach corner {slow fast} {
        append_line $report "\n== $corner corner"
        report_checks -corner $corner -path_delay max -group_path_count 10 -format end >> $report
        report_checks -corner $corner -path_delay min -group_path_count 10 -format end >> $report
        report_checks -corner $corner -path_delay max -fields {fanout cap slew} -digits 3 >> $report
        report_checks -corner $corner -path_delay min -fields {fanout cap slew} -digits 3 >> $report
    }
}

# Hold uncertainty on the clock pins of some registers, in both modes
proc set_hold_uncertainty {uncertainty pins} {
    foreach mode {func shift} {
        set_mode $mode
        set_clock_uncertainty -hold $uncertainty $pins
    }
    set_mode func
}

# Clock pins of the SRAMs, found as the clock pins of every block instance
proc sram_clock_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend pins {*}[get_pins -of_objects [get_cells [$inst getName]] -filter "is_register_clock"]
        }
    }
    return $pins
}

# Clock pins of the registers that the input ports reach
proc port_register_clock_pins {} {
    set cells [get_cells -of_objects [get_fanout -from [all_inputs -no_clocks] -endpoints_only]]
    get_pins -of_objects $cells -filter "is_register_clock"
}
