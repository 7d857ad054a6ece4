# Database of ECO 1's spliced DEF, for the final session

source flow/kit.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_def $::env(ECO1_DIR)/spliced.def
write_db $::env(ECO1_DIR)/8_eco1.odb
