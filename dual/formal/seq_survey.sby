[tasks]
proof
start_fault
power_fault
timing_fault

[options]
proof: mode prove
proof: depth 5
start_fault: mode bmc
power_fault: mode bmc
timing_fault: mode bmc
start_fault: depth 3
power_fault: depth 3
timing_fault: depth 3
proof: expect pass
start_fault: expect fail
power_fault: expect fail
timing_fault: expect fail

[engines]
proof: smtbmc yices
start_fault: smtbmc z3
power_fault: smtbmc z3
timing_fault: smtbmc z3

[script]
plugin -i slang
read_verilog -formal sram_256x32_free.v
proof: read_slang ier_pkg.sv clock_gate_cell.sv ier_clock_gate.sv ier_sram_256x32.sv ier_seq.sv seq_survey_props.sv --top ier_seq_survey_check
start_fault: read_slang ier_pkg.sv clock_gate_cell.sv ier_clock_gate.sv ier_sram_256x32.sv ier_seq_start_fault.sv seq_survey_props.sv --top ier_seq_survey_check
power_fault: read_slang ier_pkg.sv clock_gate_cell.sv ier_clock_gate.sv ier_sram_256x32.sv ier_seq_power_fault.sv seq_survey_props.sv --top ier_seq_survey_check
timing_fault: read_slang ier_pkg.sv clock_gate_cell.sv ier_clock_gate.sv ier_sram_256x32.sv ier_seq_timing_fault.sv seq_survey_props.sv --top ier_seq_survey_check
prep -flatten -top ier_seq_survey_check
formalff -declockgate
select -assert-none t:$dff t:$dffe t:$adff t:$adffe t:$aldff t:$aldffe t:$sdff t:$sdffe t:$sdffce t:$dffsr t:$dffsre %% w:clk %co:+[CLK] %d

[files]
sram_256x32_free.v
ier_pkg.sv
clock_gate_cell.sv
ier_clock_gate.sv
ier_sram_256x32.sv
ier_seq.sv
ier_seq_start_fault.sv
ier_seq_power_fault.sv
ier_seq_timing_fault.sv
seq_survey_props.sv
