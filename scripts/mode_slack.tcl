# Worst setup and hold slack of the routed block in one mode at one corner

source flow/kit.tcl
if {[info exists ::env(LEVEL_SETTINGS)]} {
    source $::env(LEVEL_SETTINGS)
} else {
    source flow/settings.tcl
}

set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set kit_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set final $::env(FINAL_DIR)

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
foreach lib [dict get $corner_libs $kit_corner] {
    read_liberty $lib
}
read_def $final/$design.def
read_spef $::env(SLACK_SPEF)
read_sdc $::env(SLACK_SDC)

# Checks as sign-off times them
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

set setup [worst_slack -max]
set hold [worst_slack -min]
foreach value [list $setup $hold] {
    if {![string is double -strict $value] || abs($value) > 1.0e6} {
        puts "ERROR no timed path in $mode at the $corner corner: setup '$setup', hold '$hold'"
        exit 1
    }
}
set channel [open $::env(SLACK_OUT) w]
puts $channel [format "slack %s %s setup %.4f hold %.4f" $mode $kit_corner $setup $hold]
close $channel

report_checks -path_delay max -digits 3 > [file rootname $::env(SLACK_OUT)]_setup.rpt
report_checks -path_delay min -digits 3 > [file rootname $::env(SLACK_OUT)]_hold.rpt
exit 0
