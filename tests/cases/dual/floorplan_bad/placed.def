# Hand-made bad floorplan of the dual-lane derivative for the floorplan check, with one fault per failing rule
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hakea_ier_dual ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2310000 1650000 ) ;
ROW ROW_0 CoreSite 40320 41580 N DO 4645 BY 1 STEP 480 0 ;
# core 20 um inside the die at the east
ROW ROW_1 CoreSite 40320 45360 FS DO 4687 BY 1 STEP 480 0 ;
ROW ROW_413 CoreSite 40320 1602720 FS DO 4645 BY 1 STEP 480 0 ;
COMPONENTS 30 ;
    - u_lane\[0\].u_lane.u_tstore1.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 80160 51660 ) FS ;
    - u_lane\[0\].u_lane.u_tstore0.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 875040 51660 ) FS ;
    # delay buffer 270 um across the band from its stores
    - u_lane\[0\].u_lane.u_delay.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 875040 513080 ) N ;
    # delay buffer facing away from its band; lane 1's macros 20 um from the core's west
    # edge, which narrows the west channel and moves lane 1's delay buffer off lane 0's
    - u_lane\[1\].u_lane.u_delay.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 855040 963900 ) N ;
    - u_lane\[1\].u_lane.u_tstore1.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 60160 1405320 ) N ;
    - u_lane\[1\].u_lane.u_tstore0.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 855040 1405320 ) N ;
    - u_seq.u_twiddle.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 875040 714420 ) FS ;
    - u_survey.u_power.u_power.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 1311360 714420 ) FS ;
    # quality table 25 um short of the core's east edge
    - u_quality.u_table.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 1848480 714420 ) FS ;
    - chain0_flop0 sg13g2_sdfrbpq_1 + PLACED ( 100320 300510 ) N ;
    - chain1_flop0 sg13g2_sdfrbpq_1 + PLACED ( 130320 300510 ) N ;
    - chain2_flop0 sg13g2_sdfrbpq_1 + PLACED ( 160320 300510 ) N ;
    - chain3_flop0 sg13g2_sdfrbpq_1 + PLACED ( 190320 300510 ) N ;
    - chain4_flop0 sg13g2_sdfrbpq_1 + PLACED ( 220320 300510 ) N ;
    - chain5_flop0 sg13g2_sdfrbpq_1 + PLACED ( 250320 300510 ) N ;
    - chain6_flop0 sg13g2_sdfrbpq_1 + PLACED ( 280320 300510 ) N ;
    - chain7_flop0 sg13g2_sdfrbpq_1 + PLACED ( 310320 300510 ) N ;
    - chain8_flop0 sg13g2_sdfrbpq_1 + PLACED ( 340320 300510 ) N ;
    - chain9_flop0 sg13g2_sdfrbpq_1 + PLACED ( 370320 300510 ) N ;
    - chain10_flop0 sg13g2_sdfrbpq_1 + PLACED ( 400320 300510 ) N ;
    - chain11_flop0 sg13g2_sdfrbpq_1 + PLACED ( 430320 300510 ) N ;
    - chain12_flop0 sg13g2_sdfrbpq_1 + PLACED ( 460320 300510 ) N ;
    - chain13_flop0 sg13g2_sdfrbpq_1 + PLACED ( 490320 300510 ) N ;
    - chain14_flop0 sg13g2_sdfrbpq_1 + PLACED ( 520320 300510 ) N ;
    - chain15_flop0 sg13g2_sdfrbpq_1 + PLACED ( 550320 300510 ) N ;
    - chain16_flop0 sg13g2_sdfrbpq_1 + PLACED ( 580320 300510 ) N ;
    - chain17_flop0 sg13g2_sdfrbpq_1 + PLACED ( 610320 300510 ) N ;
    # plain flip-flop
    - u_regs.ctrl_enable sg13g2_dfrbpq_1 + PLACED ( 700320 300510 ) N ;
    # 5 um east of lane 0's delay buffer
    - u_out.valid_gate sg13g2_nand2_1 + PLACED ( 1664640 599400 ) N ;
    # a master that no kit LEF has
    - u_seq.hop_buffer sg13g2_buf_32 + PLACED ( 1900320 1200060 ) N ;
END COMPONENTS
PINS 9 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1580220 ) N ;
    - apb_paddr[0] + NET apb_paddr[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 800100 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 600180 ) N ;
    - adc_valid + NET adc_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2309640 820260 ) N ;
    - dm_i[0] + NET dm_i[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1750080 360 ) N ;
    - dm_q[16] + NET dm_q[16] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 2100000 360 ) N ;
    # lane 1's valid in lane 0's range
    - dm_valid[1] + NET dm_valid[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1800000 360 ) N ;
    - hop_valid + NET hop_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1900320 1649640 ) N ;
    # pin on TopMetal1
    - dwell_strobe + NET dwell_strobe + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal1 ( -100 -360 ) ( 100 360 )
        + PLACED ( 2000160 1649640 ) N ;
END PINS
NETS 1 ;
    - u_regs.ctrl_enable_q ( u_regs.ctrl_enable Q ) ( chain0_flop0 D )
      + ROUTED Metal2 ( 700800 302000 ) ( 110000 * ) ;
END NETS
END DESIGN
