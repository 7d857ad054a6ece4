# Hand-made bad floorplan for the floorplan check, with one fault per failing rule
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hakea_ier ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3140000 2243000 ) ;
ROW ROW_0 CoreSite 40320 41580 N DO 6374 BY 1 STEP 480 0 ;
# core 24 um inside the die at the north
ROW ROW_575 CoreSite 40320 2215080 FS DO 6374 BY 1 STEP 480 0 ;
COMPONENTS 38 ;
    - u_lane\[0\].u_lane.u_delay.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1769760 326760 ) N ;
    - u_lane\[0\].u_lane.u_tstore0.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 974880 326760 ) N ;
    - u_lane\[0\].u_lane.u_tstore1.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 40320 326760 ) N ;
    # delay buffer 20 um above its row
    - u_lane\[1\].u_lane.u_delay.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1769760 542900 ) FS ;
    - u_lane\[1\].u_lane.u_tstore0.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 974880 522900 ) FS ;
    - u_lane\[1\].u_lane.u_tstore1.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 40320 522900 ) FS ;
    - u_lane\[2\].u_lane.u_delay.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1769760 1527120 ) N ;
    - u_lane\[2\].u_lane.u_tstore0.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 974880 1527120 ) N ;
    - u_lane\[2\].u_lane.u_tstore1.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 40320 1527120 ) N ;
    # row ends 435 um short of the core's east edge
    - u_lane\[3\].u_lane.u_delay.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1880000 1723680 ) FS ;
    # mirrored row with an unmirrored macro
    - u_lane\[3\].u_lane.u_tstore0.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 974880 1723680 ) N ;
    - u_lane\[3\].u_lane.u_tstore1.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 40320 1723680 ) FS ;
    - u_quality.u_table.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 1744480 1123500 ) N ;
    - u_seq.u_twiddle.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 398160 1123500 ) N ;
    # power store over the corridor
    - u_survey.u_power.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 900000 1050840 ) N ;
    - chain0_flop0 sg13g2_sdfrbpq_1 + PLACED ( 100320 192780 ) N ;
    - chain1_flop0 sg13g2_sdfrbpq_1 + PLACED ( 130320 192780 ) N ;
    - chain2_flop0 sg13g2_sdfrbpq_1 + PLACED ( 160320 192780 ) N ;
    - chain3_flop0 sg13g2_sdfrbpq_1 + PLACED ( 190320 192780 ) N ;
    - chain3_flop1 sg13g2_sdfrbpq_1 + PLACED ( 190320 196560 ) FS ;
    - chain3_flop2 sg13g2_sdfrbpq_1 + PLACED ( 190320 200340 ) N ;
    - chain4_flop0 sg13g2_sdfrbpq_1 + PLACED ( 220320 192780 ) N ;
    - chain5_flop0 sg13g2_sdfrbpq_1 + PLACED ( 250320 192780 ) N ;
    - chain6_flop0 sg13g2_sdfrbpq_1 + PLACED ( 280320 192780 ) N ;
    - chain7_flop0 sg13g2_sdfrbpq_1 + PLACED ( 310320 192780 ) N ;
    - chain8_flop0 sg13g2_sdfrbpq_1 + PLACED ( 340320 192780 ) N ;
    - chain9_flop0 sg13g2_sdfrbpq_1 + PLACED ( 370320 192780 ) N ;
    - chain10_flop0 sg13g2_sdfrbpq_1 + PLACED ( 400320 192780 ) N ;
    - chain11_flop0 sg13g2_sdfrbpq_1 + PLACED ( 430320 192780 ) N ;
    - chain12_flop0 sg13g2_sdfrbpq_1 + PLACED ( 460320 192780 ) N ;
    - chain13_flop0 sg13g2_sdfrbpq_1 + PLACED ( 490320 192780 ) N ;
    - chain14_flop0 sg13g2_sdfrbpq_1 + PLACED ( 520320 192780 ) N ;
    - chain15_flop0 sg13g2_sdfrbpq_1 + PLACED ( 550320 192780 ) N ;
    - chain16_flop0 sg13g2_sdfrbpq_1 + PLACED ( 580320 192780 ) N ;
    - chain17_flop0 sg13g2_sdfrbpq_1 + PLACED ( 610320 192780 ) N ;
    # plain flip-flop
    - u_regs.ctrl_enable sg13g2_dfrbpq_1 + PLACED ( 700320 192780 ) N ;
    # 5 um east of lane 0's delay buffer
    - u_out.valid_gate sg13g2_nand2_1 + PLACED ( 2559360 400680 ) N ;
    # not placed
    - u_seq.hop_buffer sg13g2_buf_4 ;
END COMPONENTS
PINS 8 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 2150820 ) N ;
    - apb_paddr[0] + NET apb_paddr[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 962220 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 938700 ) N ;
    - adc_valid + NET adc_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 3139640 1228500 ) N ;
    - dm_i[0] + NET dm_i[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1890720 360 ) N ;
    - dm_valid[2] + NET dm_valid[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 2811360 360 ) N ;
    - hop_valid + NET hop_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 2674080 2242640 ) N ;
    # sequencer pin on the south edge
    - hop_ch[3] + NET hop_ch[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 2700000 360 ) N ;
END PINS
NETS 1 ;
    # signal wire on TopMetal1
    - u_regs.ctrl_enable_q ( u_regs.ctrl_enable Q ) ( chain0_flop0 D )
      + ROUTED TopMetal1 ( 700800 194000 ) ( 110000 * ) ;
END NETS
END DESIGN
