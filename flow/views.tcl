# Hand-off views of the routed block: LEF abstract and a Liberty model of one corner
# Each corner is written in a session of its own, because with several corners loaded
# the fast model takes the slow clock-to-output and hides hold misses at the top.

source flow/kit.tcl
source flow/settings.tcl

set corner $::env(VIEW_CORNER)
set kit_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set views $::env(VIEW_DIR)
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

# The constraints leave out the input driver for a model, so the top applies its own.
set ::clock_tree_built 1
set ::hand_off_model 1
read_sdc $::env(SDC_FUNC)
read_spef $final/$design.spef

write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
