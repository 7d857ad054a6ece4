[tasks]
proof
wrapper_fault
average_fault
sweep_fault

[options]
mode prove
multiclock on
timeout 300
proof: expect pass
wrapper_fault: expect fail
average_fault: expect fail
sweep_fault: expect fail

[engines]
abc pdr

[script]
plugin -i slang
proof: read_slang clock_gate_cell.sv ier_clock_gate.sv sram_512x32_shared.sv ier_sram_512x32.sv ier_sram_512x32_mutant.sv ier_survey.sv survey_read_props.sv --top ier_survey_formal
wrapper_fault: read_slang clock_gate_cell.sv ier_clock_gate.sv sram_512x32_shared.sv ier_sram_512x32_fault.sv ier_sram_512x32_fault_mutant.sv ier_survey.sv survey_read_props.sv --top ier_survey_formal
average_fault: read_slang clock_gate_cell.sv ier_clock_gate.sv sram_512x32_shared.sv ier_sram_512x32.sv ier_sram_512x32_mutant.sv ier_survey_average_fault.sv survey_read_props.sv --top ier_survey_formal
sweep_fault: read_slang clock_gate_cell.sv ier_clock_gate.sv sram_512x32_shared.sv ier_sram_512x32.sv ier_sram_512x32_mutant.sv ier_survey_sweep_fault.sv survey_read_props.sv --top ier_survey_formal
prep -flatten -top ier_survey_formal

[files]
clock_gate_cell.sv
ier_clock_gate.sv
sram_512x32_shared.sv
ier_sram_512x32.sv
ier_sram_512x32_mutant.sv
ier_sram_512x32_fault.sv
ier_sram_512x32_fault_mutant.sv
ier_survey.sv
ier_survey_average_fault.sv
ier_survey_sweep_fault.sv
survey_read_props.sv
