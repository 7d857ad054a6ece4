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
proof: read_slang clock_gate_cell.sv ier_reset_catch.sv ier_sync.sv ier_intake.sv intake_ticks_props.sv --top ier_intake_check
fault: read_slang clock_gate_cell.sv ier_reset_catch.sv ier_sync.sv ier_intake_fault.sv intake_ticks_props.sv --top ier_intake_check
prep -flatten -top ier_intake_check
formalff -declockgate
select -assert-none t:$dff t:$dffe t:$adff t:$adffe t:$aldff t:$aldffe t:$sdff t:$sdffe t:$sdffce t:$dffsr t:$dffsre %% w:clk_core %co:+[CLK] %d

[files]
clock_gate_cell.sv
ier_reset_catch.sv
ier_sync.sv
ier_intake.sv
ier_intake_fault.sv
intake_ticks_props.sv
