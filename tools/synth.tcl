# Synthesis of the controller at the slow corner, run by gatesyn from the repository root

source flow/kit.tcl

set top $::env(TOP)
set out $::env(SYNTH_DIR)

# Libraries
# The standard cells come first, since the first library sets the units.
read_liberty -dont_use $dont_use_cells {*}[dict get $corner_libs $slow_corner]
# The library bars its own clock gate, which the clock gate wrapper instantiates.
unset_dont_use sg13g2_slgcp_1
read_lef -tech $tech_lef
read_lef $cell_lef {*}$sram_lefs
set_tie_cells -high $tie_high -low $tie_low
set_thread_count $::env(THREADS)

# Registers as written
# Sign-off pairs registers with the RTL by name and polarity, so none is dropped,
# merged or stored inverted, even where it is constant or equal to another.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FUNC)

synthesize -effort high

report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_checks -path_count 20 > $out/checks.rpt
write_netlist $out/$top.v
