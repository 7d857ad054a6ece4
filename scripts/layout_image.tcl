# Picture of the routed layout for the README (run by OpenROAD)

source flow/kit.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_def $::env(FINAL_DIR)/$::env(TOP).def

# The supply grid and the signal wires cover everything else, so the picture shows the
# cells, the SRAMs and the clock nets alone.
save_image -width 800 \
    -display_option {Nets/Signal false} \
    -display_option {Layers/TopMetal1 false} \
    -display_option {Layers/TopMetal2 false} \
    -display_option {Layers/TopVia1 false} \
    -display_option {Layers/TopVia2 false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {{Instances/Physical/Fill cell} false} \
    $::env(IMAGE)
