VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spares_signal_net ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100800 15120 ) ;
ROW ROW_0 CoreSite 0 0 FS DO 210 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 0 3780 N DO 210 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 0 7560 FS DO 210 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 0 11340 N DO 210 BY 1 STEP 480 0 ;
COMPONENTS 13 ;
    - spare_tie_0_0_0 sg13g2_tielo + PLACED ( 1920 3780 ) N ;
    - spare_tie_0_0_1 sg13g2_tielo + PLACED ( 3840 3780 ) N ;
    - spare_tie_0_0_2 sg13g2_tiehi + PLACED ( 5760 3780 ) N ;
    - spare_inv_0_0 sg13g2_inv_2 + PLACED ( 7680 3780 ) N ;
    - spare_nand2_0_0 sg13g2_nand2_1 + PLACED ( 9600 3780 ) N ;
    - spare_nor2_0_0 sg13g2_nor2_1 + PLACED ( 11520 3780 ) N ;
    - spare_aoi_0_0 sg13g2_a21oi_1 + PLACED ( 13440 3780 ) N ;
    - spare_mux_0_0 sg13g2_mux2_1 + PLACED ( 15840 3780 ) N ;
    - spare_buf_0_0 sg13g2_buf_2 + PLACED ( 20640 3780 ) N ;
    - spare_flop_0_0 sg13g2_sdfrbpq_1 + PLACED ( 23040 3780 ) N ;
    - u_lane_0.count_q\[0\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 48000 7560 ) FS ;
    - _101_ sg13g2_nand2_1 + PLACED ( 40320 3780 ) N ;
    - _102_ sg13g2_inv_1 + PLACED ( 60000 3780 ) N ;
END COMPONENTS
NETS 5 ;
    - spare_low_0_0_0 ( spare_tie_0_0_0 L_LO ) ( spare_inv_0_0 A ) ( spare_nand2_0_0 A ) ( spare_nor2_0_0 A ) ( spare_nor2_0_0 B ) ( spare_aoi_0_0 A1 )
      ( spare_aoi_0_0 A2 ) ( spare_aoi_0_0 B1 ) + USE SIGNAL ;
    - spare_low_0_0_1 ( spare_tie_0_0_1 L_LO ) ( spare_mux_0_0 A0 ) ( spare_mux_0_0 A1 ) ( spare_mux_0_0 S ) ( spare_buf_0_0 A ) ( spare_flop_0_0 CLK ) ( spare_flop_0_0 SCD )
      ( spare_flop_0_0 D ) ( spare_flop_0_0 SCE ) + USE SIGNAL ;
    - spare_high_0_0 ( spare_tie_0_0_2 L_HI ) ( spare_flop_0_0 RESET_B ) + USE SIGNAL ;
    - _201_ ( _101_ Y ) ( spare_nand2_0_0 B ) + USE SIGNAL ;
    - _202_ ( spare_inv_0_0 Y ) ( _102_ A ) + USE SIGNAL ;
END NETS
END DESIGN
