# Floorplan check case: covariance path registers placed outside the band between the strip
# pairs, and a read-capture register far from its macro pin. Written by hand; the band and
# pin_nets rules of scripts/check_floorplan.py must both fail on it.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cov_band_scattered ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 800000 ) ;
ROW ROW_0 CoreSite 0 0 N DO 2083 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 0 3780 FS DO 2083 BY 1 STEP 480 0 ;
COMPONENTS 15 ;
    - u_core.u_mem_fp0.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIRM ( 40000 0 ) FS ;
    - u_core.u_mem_fp1.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIRM ( 536640 0 ) FS ;
    - u_core.u_mem_cov0.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIRM ( 40000 518780 ) N ;
    - u_core.u_mem_cov1.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIRM ( 536640 518780 ) N ;
    - u_core.u_cov_path.stage_valid\[0\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 200160 298620 ) N ;
    - u_core.u_cov_path.stage_valid\[1\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 400320 298620 ) N ;
    - u_core.u_cov_path.stage_valid\[2\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 600480 298620 ) N ;
    - u_core.u_cov_path.u_fma.result\[0\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 200160 699300 ) N ;
    - u_core.u_cov_path.u_fma.result\[1\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 250080 699300 ) N ;
    - u_core.u_cov_path.u_fma.result\[2\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 300000 699300 ) N ;
    - u_core.u_cov_path.u_fma.result\[3\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 349920 699300 ) N ;
    - u_core.u_cov_path.u_fma.result\[4\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 400320 699300 ) N ;
    - u_core.u_cov_path.u_fma.result\[5\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 450240 699300 ) N ;
    - u_core.u_cov_path.u_fma.result\[6\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 500160 699300 ) N ;
    - u_core.u_cov_path.capture\[0\]\[0\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 900000 699300 ) N ;
END COMPONENTS
NETS 1 ;
    - u_core.u_cov_path.read_data\[0\] ( u_core.u_mem_cov0.u_macro A_DOUT[0] ) ( u_core.u_cov_path.capture\[0\]\[0\]$_DFF_P_ D ) + USE SIGNAL ;
END NETS
END DESIGN
