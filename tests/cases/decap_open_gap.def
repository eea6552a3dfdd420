VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN decap_open_gap ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 60 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 15120 FS DO 60 BY 1 STEP 480 0 ;
COMPONENTS 9 ;
    - logic_0 sg13g2_nand2_1 + PLACED ( 10080 11340 ) N ;
    - decap_0 sg13g2_decap_8 + FIRM ( 12000 11340 ) N ;
    - fill_0 sg13g2_fill_2 + PLACED ( 15360 11340 ) N ;
    - logic_1 sg13g2_inv_1 + PLACED ( 16320 11340 ) N ;
    - fill_1 sg13g2_fill_8 + PLACED ( 17280 11340 ) N ;
    - fill_2 sg13g2_fill_8 + PLACED ( 21120 11340 ) N ;
    - logic_2 sg13g2_nand2_1 + PLACED ( 24960 11340 ) N ;
    - logic_3 sg13g2_buf_1 + PLACED ( 10080 15120 ) FS ;
    - decap_1 sg13g2_decap_4 + FIRM ( 12000 15120 ) FS ;
END COMPONENTS
END DESIGN
