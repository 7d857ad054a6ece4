[tasks]
proof
fault

[options]
mode prove
proof: expect pass
fault: expect fail

[engines]
abc pdr

[script]
plugin -i slang
proof: read_slang clock_gate_cell.sv ier_sync.sv ier_reset_catch.sv ier_regs.sv regs_lanes_props.sv --top ier_regs_lanes
fault: read_slang clock_gate_cell.sv ier_sync.sv ier_reset_catch.sv ier_regs_fault.sv regs_lanes_props.sv --top ier_regs_lanes
prep -flatten -top ier_regs_lanes
formalff -declockgate
select -assert-none t:$dff t:$dffe t:$adff t:$adffe t:$aldff t:$aldffe t:$sdff t:$sdffe t:$sdffce t:$dffsr t:$dffsre %% w:clk %co:+[CLK] %d

[files]
clock_gate_cell.sv
ier_sync.sv
ier_reset_catch.sv
ier_regs.sv
ier_regs_fault.sv
regs_lanes_props.sv
