[tasks]
proof_15
proof_17
proof_20
fault_15
fault_17
fault_20

[options]
proof_15: mode prove
proof_17: mode prove
proof_20: mode prove
fault_15: mode bmc
fault_17: mode bmc
fault_20: mode bmc
proof_15: depth 1
proof_17: depth 1
proof_20: depth 1
fault_15: depth 4
fault_17: depth 3
fault_20: depth 6
proof_15: expect pass
proof_17: expect pass
proof_20: expect pass
fault_15: expect fail
fault_17: expect fail
fault_20: expect fail

[engines]
proof_15: smtbmc --basecase z3
proof_15: smtbmc --induction yices
proof_17: smtbmc --basecase z3
proof_17: smtbmc --induction yices
proof_20: smtbmc --basecase z3
proof_20: smtbmc --induction yices
fault_15: smtbmc z3
fault_17: smtbmc z3
fault_20: smtbmc z3

[script]
plugin -i slang
read_verilog -formal free_constant.v
proof_15: read_slang -D SURVIVOR_15 ier_pkg.sv clock_gate_cell.sv ier_clock_gate.sv sram_512x32_miter.sv ier_sram_512x32.sv ier_sram_512x32_mutant.sv ier_survey.sv ier_survey_mutant15.sv ier_mask.sv survey_mutants_props.sv --top ier_survey_miter
proof_17: read_slang -D SURVIVOR_17 ier_pkg.sv clock_gate_cell.sv ier_clock_gate.sv sram_512x32_miter.sv ier_sram_512x32.sv ier_survey.sv ier_survey_mutant17.sv survey_mutants_props.sv --top ier_survey_miter
proof_20: read_slang -D SURVIVOR_20 ier_pkg.sv clock_gate_cell.sv ier_clock_gate.sv sram_512x32_miter.sv ier_sram_512x32.sv ier_survey.sv ier_survey_mutant20.sv survey_mutants_props.sv --top ier_survey_miter
fault_15: read_slang -D SURVIVOR_15 ier_pkg.sv clock_gate_cell.sv ier_clock_gate.sv sram_512x32_miter.sv ier_sram_512x32_fault.sv ier_sram_512x32_fault_mutant.sv ier_survey.sv ier_survey_mutant15.sv ier_mask.sv survey_mutants_props.sv --top ier_survey_miter
fault_17: read_slang -D SURVIVOR_17 ier_pkg.sv clock_gate_cell.sv ier_clock_gate.sv sram_512x32_miter.sv ier_sram_512x32.sv ier_survey.sv ier_survey_mutant17_fault.sv survey_mutants_props.sv --top ier_survey_miter
fault_20: read_slang -D SURVIVOR_20 ier_pkg.sv clock_gate_cell.sv ier_clock_gate.sv sram_512x32_miter.sv ier_sram_512x32.sv ier_survey_second_fault.sv ier_survey_mutant20_fault.sv survey_mutants_props.sv --top ier_survey_miter
prep -flatten -top ier_survey_miter
formalff -declockgate
select -assert-none t:$dff t:$dffe t:$adff t:$adffe t:$aldff t:$aldffe t:$sdff t:$sdffe t:$sdffce t:$dffsr t:$dffsre %% w:clk %co:+[CLK] %d

[files]
free_constant.v
ier_pkg.sv
clock_gate_cell.sv
ier_clock_gate.sv
sram_512x32_miter.sv
ier_sram_512x32.sv
ier_sram_512x32_mutant.sv
ier_sram_512x32_fault.sv
ier_sram_512x32_fault_mutant.sv
ier_survey.sv
ier_survey_mutant15.sv
ier_survey_mutant17.sv
ier_survey_mutant17_fault.sv
ier_survey_mutant20.sv
ier_survey_second_fault.sv
ier_survey_mutant20_fault.sv
ier_mask.sv
survey_mutants_props.sv
