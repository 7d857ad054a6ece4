# IHP SG13G2 views and cells used by every stage
# The standard cell views are those of the flow's platform, which sign-off reads too.
# The SRAM views come from the kit, whose Liberty gives the read data's capacitance
# limit in the right unit.

set platform_dir [file join $::env(FLOW_HOME) platforms ihp-sg13g2]
set sram_dir [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref sg13g2_sram]

set tech_lef [file join $platform_dir lef sg13g2_tech.lef]
set cell_lef [file join $platform_dir lef sg13g2_stdcell.lef]

# The dual-lane derivative adds the 512x32 of its power store.
if {[info exists ::env(SRAM_MASTERS)]} {
    set sram_masters $::env(SRAM_MASTERS)
} else {
    set sram_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
}
set sram_lefs [lmap master $sram_masters {file join $sram_dir lef $master.lef}]

# Liberty by corner, the standard cells first
set corner_libs [dict create]
foreach {corner sram_corner} {
    slow_1p08V_125C slow_1p08V_125C
    typ_1p20V_25C   typ_1p20V_25C
    fast_1p32V_m40C fast_1p32V_m55C
} {
    set libs [list [file join $platform_dir lib sg13g2_stdcell_$corner.lib]]
    foreach master $sram_masters {
        lappend libs [file join $sram_dir lib ${master}_$sram_corner.lib]
    }
    dict set corner_libs $corner $libs
}
set slow_corner slow_1p08V_125C

# Kept out of synthesis and repair
# Latches and three-state cells have no place in this design, and the scan flops come
# in by the swap after the floorplan. sg13g2_slgcp_1 stays usable, because the clock
# gate wrapper instantiates it, and no step infers gates. The delay cells are kept
# for hold repair alone.
set hold_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set dont_use_cells [concat {
    sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2
    sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2
    sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
    sg13g2_ebufn_2 sg13g2_ebufn_4 sg13g2_ebufn_8 sg13g2_einvn_2 sg13g2_einvn_4 sg13g2_einvn_8
    sg13g2_antennanp
} $hold_cells]

set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}

# Placement site and routing grid
# The kit's own tracks miss the cell pins. Every signal layer gets tracks at 0.48 um
# across and 0.42 um up, in step with the rows, and the top metals keep the kit's.
set site CoreSite
set signal_track_pitch {0.48 0.42}
set signal_track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set supply_tracks {
    TopMetal1 1.46 2.28
    TopMetal2 2.0  4.0
}
set signal_layers Metal1-Metal5
