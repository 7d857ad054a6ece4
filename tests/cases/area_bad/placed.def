# Four rows at 77% utilization, with 7% of the cell area in hold cells
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN area_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 38800 25120 ) ;
ROW ROW_0 CoreSite 5000 5000 N DO 60 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 5000 8780 FS DO 60 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 5000 12560 N DO 60 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 5000 16340 FS DO 60 BY 1 STEP 480 0 ;
COMPONENTS 14 ;
    - count_reg_0 sg13g2_sdfrbpq_1 + PLACED ( 5000 5000 ) N ;
    - _101_ sg13g2_buf_4 + PLACED ( 21800 5000 ) N ;
    - _102_ sg13g2_nand2_1 + PLACED ( 25640 5000 ) N ;
    - _103_ sg13g2_nand2_1 + PLACED ( 27560 5000 ) N ;
    - _104_ sg13g2_inv_1 + PLACED ( 29480 5000 ) N ;
    - FILLER_0_0 sg13g2_fill_2 + PLACED ( 30920 5000 ) N ;
    - count_reg_1 sg13g2_sdfrbpq_1 + PLACED ( 5000 8780 ) FS ;
    - fix_hold_0 sg13g2_dlygate4sd3_1 + PLACED ( 21800 8780 ) FS ;
    - hold7 sg13g2_buf_1
      + SOURCE TIMING + PLACED ( 26120 8780 ) FS ;
    - count_reg_2 sg13g2_sdfrbpq_1 + PLACED ( 5000 12560 ) N ;
    - _105_ sg13g2_buf_4 + PLACED ( 21800 12560 ) N ;
    - count_reg_3 sg13g2_sdfrbpq_1 + PLACED ( 5000 16340 ) FS ;
    - _106_ sg13g2_buf_1 + PLACED ( 21800 16340 ) FS ;
    - FILLER_3_0 sg13g2_decap_8 + PLACED ( 23720 16340 ) FS ;
END COMPONENTS
END DESIGN
