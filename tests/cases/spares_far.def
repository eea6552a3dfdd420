VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spares_far ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1020000 1020000 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 2083 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 1001700 N DO 2083 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 10080 1005480 FS DO 2083 BY 1 STEP 480 0 ;
COMPONENTS 9 ;
    - spare_0_nand2_0 sg13g2_nand2_1 + PLACED ( 20160 11340 ) N ;
    - spare_0_nor2_0 sg13g2_nor2_1 + PLACED ( 22080 11340 ) N ;
    - spare_0_inv_0 sg13g2_inv_2 + PLACED ( 24000 11340 ) N ;
    - spare_0_mux2_0 sg13g2_mux2_1 + PLACED ( 25920 11340 ) N ;
    - spare_0_flop_0 sg13g2_sdfrbpq_1 + PLACED ( 30720 11340 ) N ;
    - spare_0_tie_0 sg13g2_tielo + PLACED ( 47520 11340 ) N ;
    - spare_0_tie_1 sg13g2_tielo + PLACED ( 49440 11340 ) N ;
    - logic_0 sg13g2_nand2_1 + PLACED ( 900000 1005480 ) FS ;
    - logic_1 sg13g2_inv_1 + PLACED ( 903840 1005480 ) FS ;
END COMPONENTS
NETS 2 ;
    - spare_0_low_0 ( spare_0_tie_0 L_LO ) ( spare_0_nand2_0 A ) ( spare_0_nand2_0 B ) ( spare_0_nor2_0 A )
      ( spare_0_nor2_0 B ) ( spare_0_inv_0 A ) ( spare_0_mux2_0 A0 ) ( spare_0_mux2_0 A1 ) ( spare_0_mux2_0 S ) + USE SIGNAL ;
    - spare_0_low_1 ( spare_0_tie_1 L_LO ) ( spare_0_flop_0 D ) ( spare_0_flop_0 SCD ) ( spare_0_flop_0 SCE )
      ( spare_0_flop_0 CLK ) ( spare_0_flop_0 RESET_B ) + USE SIGNAL ;
END NETS
END DESIGN
