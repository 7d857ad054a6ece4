# Database of ECO 2's spliced DEF, for the final session

source flow/kit.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_def $::env(ECO2_DIR)/spliced.def
write_db $::env(ECO2_DIR)/8_eco2.odb
