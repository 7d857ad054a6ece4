# Hakea-IER sign-off configuration, taken flat (one level)
include = "signoff/hakea_ier.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/synth/hakea_ier.v"
def = "build/final/hakea_ier.def"
gds = "build/final/hakea_ier.gds"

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
