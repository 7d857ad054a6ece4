# Global routing, repair on its parasitics, antennas and fillers

source flow/load_corners.tcl

set_routing_layers -signal $signal_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $out/6_congestion.rpt
estimate_parasitics -global_routing
report_corners 6_grt_routed

# Timing repair
# The constraints are read again on the routed estimates, because the port budgets take
# as reference the register that arrives at the mean, and that choice needs the wires.
read_constraints

# The same hold margins on the SRAM inputs and behind the input ports as after the
# tree, for this repair alone.
set port_registers [port_register_clock_pins]
set_hold_uncertainty [expr {$hold_uncertainty + $hold_port_margin}] $port_registers
set_hold_uncertainty [expr {$hold_uncertainty + $hold_sram_margin}] [sram_clock_pins]
global_route -start_incremental
repair_design -case_ports -slew_margin $design_margin -cap_margin $design_margin
repair_timing -setup -setup_margin $grt_setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
remove_loadless_cells

# Timing repair rebuffers nets without holding their slew: a buf_1 that it put on
# scan_en drove its flops at 2.62 ns against 2.51 ns after extraction (run P9). Both
# modes hold test_mode and scan_en constant, so the timer gives their trees no slew at
# all, and an inverter that repair hung on test_mode reached the lane clock gates at
# 5.9 ns (run P11). Design repair therefore runs once more with the two ports free,
# since sign-off holds their pins to the limits too.
foreach mode {func shift} {
    set_mode $mode
    unset_case_analysis [get_ports {test_mode scan_en}]
}
set_mode func
repair_design -case_ports -slew_margin $design_margin -cap_margin $design_margin
read_constraints
detailed_placement
global_route -end_incremental
set_hold_uncertainty $hold_uncertainty [concat $port_registers [sram_clock_pins]]

# Port buffers
# Repair may split a port's net behind its buffer or take the buffer out, so every
# port that meets logic directly gets a buffer again. The clock ports start their trees,
# and tied outputs never switch.
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    set cells [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]
    if {[llength $cells] == 1 && [string match sg13g2_buf_* [lindex $cells 0]]} {
        continue
    }
    if {[llength $cells] == 0 || [$net getSigType] eq "CLOCK" || [lsearch -glob $cells sg13g2_tie*] >= 0} {
        continue
    }
    puts "port [$bterm getName] meets [llength $cells] cells, gets a buffer"

    # Brackets of a bus bit stay out of the new names, because the timer reads a name
    # with brackets as a bus bit and then leaves the net's parasitics unmatched.
    set base port_[string map {[ _ ] {}} [$bterm getName]]
    insert_buffer -buffer_cell $port_buffer_cell -net [get_nets [$net getName]] \
        -buffer_name ${base}_buffer -net_name $base
}

# Antennas
# Diodes go in on the global routes. The router cures what is left with bridges.
global_route -start_incremental
repair_antennas $antenna_cell -ratio_margin $antenna_margin
detailed_placement
global_route -end_incremental

# Fillers
# Plain fill cells only, since the kit's decap cells break Metal1 spacing. They go in
# before detailed routing, which then sees the rows whole.
filler_placement $fill_cells
check_placement

estimate_parasitics -global_routing
report_corners 6_grt
save_stage 6_grt
