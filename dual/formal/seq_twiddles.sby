[tasks]
proof
fault

[options]
proof: mode prove
proof: depth 1
fault: mode bmc
fault: depth 3
proof: expect pass
fault: expect fail

[engines]
proof: smtbmc --basecase z3
proof: smtbmc --induction yices
fault: smtbmc z3

[script]
plugin -i slang
read_verilog -formal sram_256x32_free.v
proof: read_slang ier_pkg.sv clock_gate_cell.sv ier_clock_gate.sv ier_sram_256x32.sv ier_seq.sv ier_seq_mutant27.sv seq_twiddles_props.sv --top ier_seq_twiddles
fault: read_slang ier_pkg.sv clock_gate_cell.sv ier_clock_gate.sv ier_sram_256x32.sv ier_seq.sv ier_seq_mutant27_fault.sv seq_twiddles_props.sv --top ier_seq_twiddles
prep -flatten -top ier_seq_twiddles
formalff -declockgate
select -assert-none t:$dff t:$dffe t:$adff t:$adffe t:$aldff t:$aldffe t:$sdff t:$sdffe t:$sdffce t:$dffsr t:$dffsre %% w:clk %co:+[CLK] %d

[files]
sram_256x32_free.v
ier_pkg.sv
clock_gate_cell.sv
ier_clock_gate.sv
ier_sram_256x32.sv
ier_seq.sv
ier_seq_mutant27.sv
ier_seq_mutant27_fault.sv
seq_twiddles_props.sv
