[tasks]
proof
survey_fault
excision_fault

[options]
mode prove
multiclock on
timeout 300
proof: expect pass
survey_fault: expect fail
excision_fault: expect fail

[engines]
abc pdr

[script]
plugin -i slang
read_verilog -formal sram_256x32_free.v
proof: read_slang ier_pkg.sv clock_gate_cell.sv ier_clock_gate.sv ier_sram_256x32.sv ier_seq.sv ier_seq_mutant.sv seq_period_props.sv --top ier_seq_formal
survey_fault: read_slang ier_pkg.sv clock_gate_cell.sv ier_clock_gate.sv ier_sram_256x32.sv ier_seq_survey_fault.sv ier_seq_survey_fault_mutant.sv seq_period_props.sv --top ier_seq_formal
excision_fault: read_slang ier_pkg.sv clock_gate_cell.sv ier_clock_gate.sv ier_sram_256x32.sv ier_seq_excision_fault.sv ier_seq_excision_fault_mutant.sv seq_period_props.sv --top ier_seq_formal
prep -flatten -top ier_seq_formal

[files]
sram_256x32_free.v
ier_pkg.sv
clock_gate_cell.sv
ier_clock_gate.sv
ier_sram_256x32.sv
ier_seq.sv
ier_seq_mutant.sv
ier_seq_survey_fault.sv
ier_seq_survey_fault_mutant.sv
ier_seq_excision_fault.sv
ier_seq_excision_fault_mutant.sv
seq_period_props.sv
