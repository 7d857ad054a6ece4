# Final views for sign-off: DEF, netlist and parasitics of the routed design

source flow/load_corners.tcl

global_connect
check_placement
set final $::env(FINAL_DIR)
file mkdir $final
write_def $final/$design.def
write_verilog $final/$design.v

# The DEF is written first, because extraction drops the router's patches.
set extraction_rules [file join $::env(FLOW_HOME) platforms ihp-sg13g2 rcx_patterns.rules]
extract_parasitics -ext_model_file $extraction_rules
write_spef $final/$design.spef
read_spef $final/$design.spef
read_constraints
report_corners 8_final
