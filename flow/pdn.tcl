# Power grid

source flow/load.tcl

# Spare cells
# They go in ahead of placement, so that they count in its utilization and the
# placer works around them.
source flow/spares.tcl
insert_spares

# Supply nets
# The SRAM array supply joins the core supply.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# Core grid
# The TopMetal2 straps are the block's supply pins, where the controller's grid joins.
define_pdn_grid -name core -voltage_domains Core -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer TopMetal2 -width $strap_width -pitch $strap_pitch -offset $strap_offset
# A level may narrow the via stacks from the rails to the TopMetal1 straps.
set rail_via_options {}
if {[info exists rail_via_columns]} {
    lappend rail_via_options -max_columns $rail_via_columns
}
add_pdn_connect -grid core -layers {Metal1 TopMetal1} {*}$rail_via_options
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM grid
# Metal5 stripes cross the Metal4 supply pins of each SRAM and reach up to the
# TopMetal1 straps above it.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*} -voltage_domains Core -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $macro_stripe_width -pitch $macro_stripe_pitch -offset $macro_stripe_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 3_pdn
