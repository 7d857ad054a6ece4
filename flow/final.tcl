# Final views for sign-off: DEF, netlist and parasitics of the routed design

source flow/load_corners.tcl

global_connect
check_placement
set final $::env(FINAL_DIR)
file mkdir $final
write_def $final/$design.def
write_verilog $final/$design.v

# Extraction as sign-off does it
# The DEF is written first, because extraction drops the router's patches.
source flow/extract.tcl
extract_corners $final/$design
read_constraints
report_corners 8_final
