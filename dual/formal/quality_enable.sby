[tasks]
r21
proof
fault

[options]
mode prove
r21: expect fail
proof: expect pass
fault: expect fail

[engines]
abc pdr

[script]
plugin -i slang
read_verilog -formal sram_256x32_free.v
r21: read_slang -D R21 ier_sram_256x32.sv ier_quality.sv quality_props.sv --top ier_quality_formal
proof: read_slang ier_sram_256x32.sv ier_quality.sv quality_props.sv --top ier_quality_formal
fault: read_slang ier_sram_256x32.sv ier_quality_fault.sv quality_props.sv --top ier_quality_formal
prep -flatten -top ier_quality_formal

[files]
sram_256x32_free.v
quality_props.sv
ier_sram_256x32.sv
ier_quality.sv
ier_quality_fault.sv
