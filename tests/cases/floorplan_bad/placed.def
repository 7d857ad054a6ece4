# A placed hakea_ier with six faults against the floorplan. In the DEF: lane 2 transform
# store 1 unmirrored, lane 1 delay buffer 20 um above its transform store 0, dm_i[0]
# on the east edge, a flip-flop that is no scan flop, and a cell inside a macro halo.
# Its chain table (scan_chains.tsv) has chain 3 two flops longer than the others.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hakea_ier ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3650000 2610000 ) ;
ROW ROW_0 CoreSite 40320 41580 N DO 7436 BY 1 STEP 480 0 ;
ROW ROW_667 CoreSite 40320 2562840 FS DO 7436 BY 1 STEP 480 0 ;
COMPONENTS 17 ;
    - u_lane\[0\].u_lane.u_delay.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 94500 1744260 ) N ;
    - u_lane\[0\].u_lane.u_tstore0.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 94500 1292920 ) N ;
    - u_lane\[0\].u_lane.u_tstore1.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 94500 301580 ) FS ;
    - u_lane\[1\].u_lane.u_delay.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 986820 1504260 ) N ;
    - u_lane\[1\].u_lane.u_tstore0.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 986820 1292920 ) N ;
    - u_lane\[1\].u_lane.u_tstore1.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 986820 301580 ) FS ;
    - u_lane\[2\].u_lane.u_delay.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1879140 1744260 ) N ;
    - u_lane\[2\].u_lane.u_tstore0.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1879140 1292920 ) N ;
    - u_lane\[2\].u_lane.u_tstore1.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1879140 301580 ) N ;
    - u_lane\[3\].u_lane.u_delay.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 2771460 1744260 ) N ;
    - u_lane\[3\].u_lane.u_tstore0.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 2771460 1292920 ) N ;
    - u_lane\[3\].u_lane.u_tstore1.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 2771460 301580 ) FS ;
    - u_quality.u_table.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 1120260 2447840 ) N ;
    - u_seq.u_twiddle.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 1617060 2447840 ) N ;
    - u_survey.u_power.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 2113380 2375280 ) N ;
    - u_regs.ctrl_enable sg13g2_dfrbpq_1 + PLACED ( 500160 2200500 ) N ;
    - u_seq.twiddle_read sg13g2_nand2_1 + PLACED ( 1700160 2440280 ) N ;
END COMPONENTS
PINS 4 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 2501100 ) N ;
    - apb_paddr[0] + NET apb_paddr[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 2177700 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1798860 ) N ;
    - dm_i[0] + NET dm_i[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 3649640 1200000 ) N ;
END PINS
END DESIGN
