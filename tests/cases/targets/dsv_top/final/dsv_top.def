VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dsv_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
ROW ROW_0 asap7sc7p5t 1080 62100 N DO 800 BY 1 STEP 54 0 ;
COMPONENTS 15 ;
    - u_slice0 dsv_slice + FIXED ( 0 40000 ) N ;
    - u_slice1 dsv_slice + FIXED ( 50000 40000 ) N ;
    - u_slice2 dsv_slice + FIXED ( 0 0 ) N ;
    - u_slice3 dsv_slice + FIXED ( 50000 0 ) N ;
    - u_meta_way0 fakeram_256x64 + FIXED ( 55000 80000 ) N ;
    - u_inv INVxp33_ASAP7_75t_R + PLACED ( 1080 62100 ) N ;
    - u_flop SDFHx1_ASAP7_75t_SL + PLACED ( 1242 62100 ) N ;
    - u_gate ICGx1_ASAP7_75t_SL + PLACED ( 2592 62100 ) N ;
    - u_buf BUFx2_ASAP7_75t_R + PLACED ( 3564 62100 ) N ;
    - u_out INVx1_ASAP7_75t_L + PLACED ( 3834 62100 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 3996 62100 ) N ;
    - spare_00_00_tie TIELOx1_ASAP7_75t_SL + PLACED ( 40000 62100 ) N ;
    - spare_00_00_inv_0 INVxp33_ASAP7_75t_R + PLACED ( 40162 62100 ) N ;
    - spare_00_00_or2_0 OR2x2_ASAP7_75t_SL + PLACED ( 40324 62100 ) N ;
    - spare_00_00_dffhqn_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 40648 62100 ) N ;
END COMPONENTS
PINS 3 ;
    - req_valid + NET req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -36 ) ( 12 36 )
        + PLACED ( 20000 99964 ) N ;
    - req_ready + NET req_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -12 -36 ) ( 12 36 )
        + PLACED ( 10000 99964 ) N ;
    - apb_psel + NET apb_psel + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -36 ) ( 12 36 )
        + PLACED ( 70000 99964 ) N ;
END PINS
END DESIGN
