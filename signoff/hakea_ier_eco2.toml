# Hakea-IER after ECO 2 (a hop set taken in the cycle before hop_sync), made in the metal
# layers of release 1.3, at the limits of release 1.3
include = "signoff/hakea_ier_eco1.limits.toml"
# The patched RTL and testbench, copied and patched by make eco2-sources
design = "build/eco2/design.json"
patience = 4

# The resynthesized patched RTL, and the ECO's layout
[files]
synth = "build/eco2/synth/hakea_ier.v"
def = "build/eco2/final/hakea_ier.def"
gds = "build/eco2/final/hakea_ier.gds"

[[mode]]
name = "func"
sdc = ["constraints/hakea_ier_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hakea_ier_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Scan is added in the layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement, and functional mode holds scan_en and test_mode at 0"

# Port budgets in scan shift
# The specification gives none for shift, so the shift SDC sets its own: the
# functional budgets for functional ports (the ADC bus from the mean clk_adc
# arrival, since only the locked file may time against the pin), and 10 ns on
# the scan ports, a quarter of the 40 ns shift clock.
[[timing.port]]
name = ["adc_*"]
modes = ["shift"]
input_ns = [3.0, 28.0]

[[timing.port]]
name = ["dm_*"]
modes = ["shift"]
output_ns = [0.0, 3.5]

[[timing.port]]
name = ["hop_*"]
modes = ["shift"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]

[[timing.port]]
name = ["dwell_*"]
modes = ["shift"]
input_ns = [0.0, 3.1]

[[timing.port]]
name = ["apb_*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Scan ports in functional mode: idle, with a quarter of the core period
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 1.95]
output_ns = [0.0, 1.95]

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_rst_core.stage"]
reason = "core reset port, asserted asynchronously and released through its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_adc_n"]
to = ["u_rst_adc.stage"]
reason = "ADC reset port, asserted asynchronously and released through its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_rst_apb.stage"]
reason = "APB reset port, asserted asynchronously and released through its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_rst_core.stage[1]", "u_rst_adc.stage[1]", "u_rst_apb.stage[1]"]
reason = "each domain's reset is caught by a flag in the other domain of the FIFO or the bridge and cleared there synchronously after two more stages"

[[crossing]]
scheme = "synchroniser"
from = ["u_intake.write_gray", "u_intake.write_clearing"]
reason = "FIFO write pointer in Gray code, and the write side's clearing flag, into clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.req_toggle", "u_regs.apb_clearing", "u_regs.ack_toggle"]
reason = "APB bridge request toggle and clearing flag into clk_core, and its acknowledge toggle into pclk"

[[crossing]]
scheme = "qualified"
from = ["u_intake.entry"]
reason = "FIFO words, read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_regs.held_addr", "u_regs.held_wdata", "u_regs.held_write"]
reason = "APB request held on the pclk side until the acknowledge, taken in clk_core after the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_regs.rdata_held", "u_regs.error_held"]
reason = "response held on the core side, taken in pclk after the synchronized acknowledge toggle"

# Ports that the function leaves unread
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable"]
reason = "registers are whole words, and the slave starts an access in the setup phase on PSEL and holds PREADY low until it completes"

# Decks
# Over 10,000 cells the release runs the kit's main rules without the extra ones,
# which take over an hour on one core at this die size, so every run does the same.
[decks]
extra_rules = false

# Workload power, 110 mW at the typical corner
[[goal]]
figure = "power_mw"
max = 110

# Supply feeds
# The controller's grid can't run above TopMetal2, so its straps join the block's at
# the west and east ends of the block's straps.
[power]
# Supply feed points, written by scripts/supply_feeds.py from hakea_ier.def:
# the TopMetal2 straps' ends on the west and east edges of the core
sources.VDD = [
    ["TopMetal2", 42.32, 92.98],
    ["TopMetal2", 3097.84, 92.98],
    ["TopMetal2", 42.32, 168.58],
    ["TopMetal2", 3097.84, 168.58],
    ["TopMetal2", 42.32, 244.18],
    ["TopMetal2", 3097.84, 244.18],
    ["TopMetal2", 42.32, 319.78],
    ["TopMetal2", 3097.84, 319.78],
    ["TopMetal2", 42.32, 395.38],
    ["TopMetal2", 3097.84, 395.38],
    ["TopMetal2", 42.32, 470.98],
    ["TopMetal2", 3097.84, 470.98],
    ["TopMetal2", 42.32, 546.58],
    ["TopMetal2", 3097.84, 546.58],
    ["TopMetal2", 42.32, 622.18],
    ["TopMetal2", 3097.84, 622.18],
    ["TopMetal2", 42.32, 697.78],
    ["TopMetal2", 3097.84, 697.78],
    ["TopMetal2", 42.32, 773.38],
    ["TopMetal2", 3097.84, 773.38],
    ["TopMetal2", 42.32, 848.98],
    ["TopMetal2", 3097.84, 848.98],
    ["TopMetal2", 42.32, 924.58],
    ["TopMetal2", 3097.84, 924.58],
    ["TopMetal2", 42.32, 1000.18],
    ["TopMetal2", 3097.84, 1000.18],
    ["TopMetal2", 42.32, 1075.78],
    ["TopMetal2", 3097.84, 1075.78],
    ["TopMetal2", 42.32, 1151.38],
    ["TopMetal2", 3097.84, 1151.38],
    ["TopMetal2", 42.32, 1226.98],
    ["TopMetal2", 3097.84, 1226.98],
    ["TopMetal2", 42.32, 1302.58],
    ["TopMetal2", 3097.84, 1302.58],
    ["TopMetal2", 42.32, 1378.18],
    ["TopMetal2", 3097.84, 1378.18],
    ["TopMetal2", 42.32, 1453.78],
    ["TopMetal2", 3097.84, 1453.78],
    ["TopMetal2", 42.32, 1529.38],
    ["TopMetal2", 3097.84, 1529.38],
    ["TopMetal2", 42.32, 1604.98],
    ["TopMetal2", 3097.84, 1604.98],
    ["TopMetal2", 42.32, 1680.58],
    ["TopMetal2", 3097.84, 1680.58],
    ["TopMetal2", 42.32, 1756.18],
    ["TopMetal2", 3097.84, 1756.18],
    ["TopMetal2", 42.32, 1831.78],
    ["TopMetal2", 3097.84, 1831.78],
    ["TopMetal2", 42.32, 1907.38],
    ["TopMetal2", 3097.84, 1907.38],
    ["TopMetal2", 42.32, 1982.98],
    ["TopMetal2", 3097.84, 1982.98],
    ["TopMetal2", 42.32, 2058.58],
    ["TopMetal2", 3097.84, 2058.58],
    ["TopMetal2", 42.32, 2134.18],
    ["TopMetal2", 3097.84, 2134.18],
]
sources.VSS = [
    ["TopMetal2", 42.32, 55.18],
    ["TopMetal2", 3097.84, 55.18],
    ["TopMetal2", 42.32, 130.78],
    ["TopMetal2", 3097.84, 130.78],
    ["TopMetal2", 42.32, 206.38],
    ["TopMetal2", 3097.84, 206.38],
    ["TopMetal2", 42.32, 281.98],
    ["TopMetal2", 3097.84, 281.98],
    ["TopMetal2", 42.32, 357.58],
    ["TopMetal2", 3097.84, 357.58],
    ["TopMetal2", 42.32, 433.18],
    ["TopMetal2", 3097.84, 433.18],
    ["TopMetal2", 42.32, 508.78],
    ["TopMetal2", 3097.84, 508.78],
    ["TopMetal2", 42.32, 584.38],
    ["TopMetal2", 3097.84, 584.38],
    ["TopMetal2", 42.32, 659.98],
    ["TopMetal2", 3097.84, 659.98],
    ["TopMetal2", 42.32, 735.58],
    ["TopMetal2", 3097.84, 735.58],
    ["TopMetal2", 42.32, 811.18],
    ["TopMetal2", 3097.84, 811.18],
    ["TopMetal2", 42.32, 886.78],
    ["TopMetal2", 3097.84, 886.78],
    ["TopMetal2", 42.32, 962.38],
    ["TopMetal2", 3097.84, 962.38],
    ["TopMetal2", 42.32, 1037.98],
    ["TopMetal2", 3097.84, 1037.98],
    ["TopMetal2", 42.32, 1113.58],
    ["TopMetal2", 3097.84, 1113.58],
    ["TopMetal2", 42.32, 1189.18],
    ["TopMetal2", 3097.84, 1189.18],
    ["TopMetal2", 42.32, 1264.78],
    ["TopMetal2", 3097.84, 1264.78],
    ["TopMetal2", 42.32, 1340.38],
    ["TopMetal2", 3097.84, 1340.38],
    ["TopMetal2", 42.32, 1415.98],
    ["TopMetal2", 3097.84, 1415.98],
    ["TopMetal2", 42.32, 1491.58],
    ["TopMetal2", 3097.84, 1491.58],
    ["TopMetal2", 42.32, 1567.18],
    ["TopMetal2", 3097.84, 1567.18],
    ["TopMetal2", 42.32, 1642.78],
    ["TopMetal2", 3097.84, 1642.78],
    ["TopMetal2", 42.32, 1718.38],
    ["TopMetal2", 3097.84, 1718.38],
    ["TopMetal2", 42.32, 1793.98],
    ["TopMetal2", 3097.84, 1793.98],
    ["TopMetal2", 42.32, 1869.58],
    ["TopMetal2", 3097.84, 1869.58],
    ["TopMetal2", 42.32, 1945.18],
    ["TopMetal2", 3097.84, 1945.18],
    ["TopMetal2", 42.32, 2020.78],
    ["TopMetal2", 3097.84, 2020.78],
    ["TopMetal2", 42.32, 2096.38],
    ["TopMetal2", 3097.84, 2096.38],
    ["TopMetal2", 42.32, 2171.98],
    ["TopMetal2", 3097.84, 2171.98],
]

# Metal-only change on release 1.3's final layout, as make rebuilds it
[frozen]
start = "build/eco1/final/hakea_ier.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["Metal5", "Via4", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
except = ["spare_5_10_dfrbpq", "spare_4_9_dfrbpq"]
reason = "the spare registers spare_5_10_dfrbpq and spare_4_9_dfrbpq become u_seq.late_take and u_seq.sync_q and join the clock tree as new sinks on clknet_leaf_48_clk_core_tap_shared_3_out and clknet_leaf_18_clk_core_tap_1_3_out"

# Targets of the ECO: no cell added, removed, moved or resized, and at most twice the
# 49 nets that the patch connects or disconnects routed again
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 98
