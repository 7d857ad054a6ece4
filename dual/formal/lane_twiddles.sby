[tasks]
proof
fault

[options]
proof: mode prove
fault: mode bmc
depth 3
proof: expect pass
fault: expect fail

[engines]
proof: smtbmc --basecase z3
proof: smtbmc --induction yices
fault: smtbmc z3

[script]
plugin -i slang
read_verilog -formal sram_256x32_free.v sram_512x64_free.v free_products.v
proof: read_slang ier_pkg.sv clock_gate_cell.sv ier_clock_gate.sv ier_sram_256x32.sv ier_sram_512x64.sv ier_seq.sv ier_cmul_free.sv ier_lane_intake.sv ier_fft.sv ier_mask.sv ier_lane.sv lane_twiddles_props.sv --top ier_lane_miter
fault: read_slang -D MUTANT_LANE=ier_lane_fault ier_pkg.sv clock_gate_cell.sv ier_clock_gate.sv ier_sram_256x32.sv ier_sram_512x64.sv ier_seq.sv ier_cmul_free.sv ier_lane_intake.sv ier_fft.sv ier_mask.sv ier_mask_fault.sv ier_lane.sv ier_lane_fault.sv lane_twiddles_props.sv --top ier_lane_miter
prep -flatten -top ier_lane_miter
formalff -declockgate
select -assert-none t:$dff t:$dffe t:$adff t:$adffe t:$aldff t:$aldffe t:$sdff t:$sdffe t:$sdffce t:$dffsr t:$dffsre %% w:clk %co:+[CLK] %d

[files]
sram_256x32_free.v
sram_512x64_free.v
free_products.v
ier_pkg.sv
clock_gate_cell.sv
ier_clock_gate.sv
ier_sram_256x32.sv
ier_sram_512x64.sv
ier_seq.sv
ier_cmul_free.sv
ier_lane_intake.sv
ier_fft.sv
ier_mask.sv
ier_mask_fault.sv
ier_lane.sv
ier_lane_fault.sv
lane_twiddles_props.sv
