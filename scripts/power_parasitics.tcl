# Parasitics of a stage database on its global routes, for the power estimate

source flow/kit.tcl
if {[info exists ::env(LEVEL_SETTINGS)]} {
    source $::env(LEVEL_SETTINGS)
} else {
    source flow/settings.tcl
}

foreach lib [dict get $corner_libs typ_1p20V_25C] {
    read_liberty $lib
}
read_db $::env(POWER_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source [file join $::env(FLOW_HOME) platforms ihp-sg13g2 setRC.tcl]

# The stage is routed again with the flow's own layers and adjustments, so that a clock
# tree stage and a global route stage are judged alike.
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion
estimate_parasitics -global_routing -spef_file $::env(POWER_SPEF)
write_def $::env(POWER_DEF)
