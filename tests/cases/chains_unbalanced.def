VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN chains_unbalanced ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 1000000 ) ;
ROW ROW_0 CoreSite 200160 200340 N DO 1000 BY 1 STEP 480 0 ;
COMPONENTS 14 ;
    - pad_in0 sg13g2_IOPadIn + FIXED ( 100000 0 ) N ;
    - pad_in1 sg13g2_IOPadIn + FIXED ( 200000 0 ) N ;
    - pad_in2 sg13g2_IOPadIn + FIXED ( 300000 0 ) N ;
    - pad_in3 sg13g2_IOPadIn + FIXED ( 400000 0 ) N ;
    - pad_out0 sg13g2_IOPadOut16mA + FIXED ( 500000 0 ) N ;
    - pad_out1 sg13g2_IOPadOut16mA + FIXED ( 600000 0 ) N ;
    - pad_out2 sg13g2_IOPadOut16mA + FIXED ( 700000 0 ) N ;
    - pad_out3 sg13g2_IOPadOut16mA + FIXED ( 800000 0 ) N ;
    - flop_0 sg13g2_sdfrbpq_1 + PLACED ( 200160 200340 ) N ;
    - flop_1 sg13g2_sdfrbpq_1 + PLACED ( 220320 200340 ) N ;
    - flop_2 sg13g2_sdfrbpq_1 + PLACED ( 240480 200340 ) N ;
    - flop_3a sg13g2_sdfrbpq_1 + PLACED ( 260640 200340 ) N ;
    - flop_3b sg13g2_sdfrbpq_1 + PLACED ( 280800 200340 ) N ;
    - flop_3c sg13g2_sdfrbpq_1 + PLACED ( 300960 200340 ) N ;
END COMPONENTS
PINS 8 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 18 ;
    - scan_in[0] ( PIN scan_in[0] ) ( pad_in0 pad ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( pad_in1 pad ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( pad_in2 pad ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( pad_in3 pad ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( pad_out0 pad ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( pad_out1 pad ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) ( pad_out2 pad ) + USE SIGNAL ;
    - scan_out[3] ( PIN scan_out[3] ) ( pad_out3 pad ) + USE SIGNAL ;
    - in0 ( pad_in0 p2c ) ( flop_0 SCD ) + USE SIGNAL ;
    - in1 ( pad_in1 p2c ) ( flop_1 SCD ) + USE SIGNAL ;
    - in2 ( pad_in2 p2c ) ( flop_2 SCD ) + USE SIGNAL ;
    - in3 ( pad_in3 p2c ) ( flop_3a SCD ) + USE SIGNAL ;
    - q0 ( flop_0 Q ) ( pad_out0 c2p ) + USE SIGNAL ;
    - q1 ( flop_1 Q ) ( pad_out1 c2p ) + USE SIGNAL ;
    - q2 ( flop_2 Q ) ( pad_out2 c2p ) + USE SIGNAL ;
    - q3a ( flop_3a Q ) ( flop_3b SCD ) + USE SIGNAL ;
    - q3b ( flop_3b Q ) ( flop_3c SCD ) + USE SIGNAL ;
    - q3c ( flop_3c Q ) ( pad_out3 c2p ) + USE SIGNAL ;
END NETS
END DESIGN
