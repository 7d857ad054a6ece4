# Verilog netlist of a layout database

source flow/load.tcl

write_verilog $::env(NETLIST_OUT)
