VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dsv_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4320 2970 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 40 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 40 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 40 BY 1 STEP 54 0 ;
COMPONENTS 11 ;
    - u_bank0 fakeram7_128x64 + FIXED ( 0 0 ) N ;
    - u_inv INVx2_ASAP7_75t_SL + PLACED ( 1080 1080 ) N ;
    - u_nand NAND2xp33_ASAP7_75t_L + PLACED ( 1242 1080 ) N ;
    - u_flop DFFHQNx1_ASAP7_75t_SL + PLACED ( 1458 1080 ) N ;
    - u_latch DHLx1_ASAP7_75t_SL + PLACED ( 1080 1350 ) FS ;
    - u_scan SDFHx1_ASAP7_75t_L + PLACED ( 1890 1350 ) FS ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 2538 1080 ) N ;
    - FILLER_0 FILLERxp5_ASAP7_75t_R + PLACED ( 2646 1080 ) N ;
    - spare_00_00_tie TIELOx1_ASAP7_75t_L + PLACED ( 2700 1080 ) N ;
    - spare_00_00_or2_0 OR2x2_ASAP7_75t_L + PLACED ( 2862 1080 ) N ;
    - spare_00_00_sdfh_0 SDFHx1_ASAP7_75t_SL + PLACED ( 1080 1620 ) N ;
END COMPONENTS
PINS 4 ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -36 ) ( 9 36 )
        + PLACED ( 1600 2664 ) N ;
    - b + NET b + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -9 -36 ) ( 9 36 )
        + PLACED ( 500 2664 ) N ;
    - c + NET c + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -36 -9 ) ( 36 9 )
        + PLACED ( 36 1500 ) N ;
    - d + NET d + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -36 ) ( 9 36 )
        + PLACED ( 3000 2664 ) N ;
END PINS
END DESIGN
