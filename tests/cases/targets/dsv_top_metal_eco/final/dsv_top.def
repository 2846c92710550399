VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dsv_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100400 ) ;
ROW ROW_0 asap7sc7p5t 1080 62100 N DO 800 BY 1 STEP 54 0 ;
COMPONENTS 15 ;
    - u_slice0 dsv_slice + FIXED ( 0 40000 ) N ;
    - u_slice1 dsv_slice + FIXED ( 50000 44000 ) N ;
    - u_slice2 dsv_slice + FIXED ( 0 0 ) N ;
    - u_slice3 dsv_slice + FIXED ( 50000 0 ) N ;
    - u_meta_way0 fakeram_256x64 + FIXED ( 55000 80000 ) N ;
    - u_inv INVxp33_ASAP7_75t_R + PLACED ( 1080 62100 ) N ;
    - u_flop SDFHx1_ASAP7_75t_SL + PLACED ( 1242 62100 ) N ;
    - u_gate ICGx1_ASAP7_75t_SL + PLACED ( 2592 62100 ) N ;
    - u_buf BUFx2_ASAP7_75t_R + PLACED ( 3564 62100 ) N ;
    - u_out INVx1_ASAP7_75t_L + PLACED ( 4212 62100 ) N ;
    - u_freeze BUFx2_ASAP7_75t_R + PLACED ( 5000 62100 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 3996 62100 ) N ;
    - spare_00_00_tie TIELOx1_ASAP7_75t_SL + PLACED ( 40000 62100 ) N ;
    - spare_00_00_inv_0 INVxp33_ASAP7_75t_R + PLACED ( 40162 62100 ) N ;
    - spare_00_00_dffhqn_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 40648 62100 ) N ;
END COMPONENTS
PINS 3 ;
    - req_valid + NET req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -36 ) ( 12 36 )
        + PLACED ( 21000 99964 ) N ;
    - req_ready + NET req_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -12 -36 ) ( 12 36 )
        + PLACED ( 11000 99964 ) N ;
    - apb_psel + NET apb_psel + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -36 ) ( 12 36 )
        + PLACED ( 70000 99964 ) N ;
END PINS
NETS 6 ;
    - n1 ( u_inv Y ) ( u_flop D ) ( u_flop SI ) + USE SIGNAL
      + ROUTED M2 ( 1188 62217 ) ( 1566 * )
      NEW M2 ( 1566 62217 ) ( * 62325 )
      NEW M1 ( 1188 62217 ) VIA12
      NEW M1 ( 1566 62325 ) VIA12 ;
    - n2 ( u_flop QN ) ( u_gate ENA ) ( u_buf A ) ( spare_00_00_inv_0 A ) + USE SIGNAL
      + ROUTED M2 ( 2430 62289 ) ( 3618 * )
      NEW M3 ( 3618 62289 ) ( * 62500 )
      NEW M4 ( 3618 62500 ) ( 40216 * )
      NEW M3 ( 40216 62500 ) ( * 62289 )
      NEW M2 ( 3618 62289 ) VIA23
      NEW M3 ( 3618 62500 ) VIA34
      NEW M3 ( 40216 62500 ) VIA34
      NEW M2 ( 40216 62289 ) VIA23
      NEW M1 ( 40216 62289 ) VIA12
      NEW M1 ( 2430 62289 ) VIA12
      NEW M1 ( 2700 62289 ) VIA12
      NEW M1 ( 3618 62289 ) VIA12 ;
    - n3 ( u_buf Y ) ( u_out A ) + USE SIGNAL
      + ROUTED M2 ( 3780 62235 ) ( 4266 * )
      NEW M1 ( 3780 62235 ) VIA12
      NEW M1 ( 4266 62235 ) VIA12 ;
    - req_ready ( PIN req_ready ) ( u_out Y ) + USE SIGNAL
      + ROUTED M3 ( 4320 62181 ) ( * 80000 )
      NEW M4 ( 4320 80000 ) ( 11000 * )
      NEW M2 ( 4320 62181 ) VIA23
      NEW M3 ( 4320 80000 ) VIA34
      NEW M1 ( 4320 62181 ) VIA12 ;
    - freeze_n ( spare_00_00_inv_0 Y ) ( u_freeze A ) + USE SIGNAL
      + ROUTED M2 ( 5054 62163 ) ( 40270 * )
      NEW M1 ( 5054 62163 ) VIA12
      NEW M1 ( 40270 62163 ) VIA12 ;
    - spare_00_00_tie_lo ( spare_00_00_tie L ) ( spare_00_00_dffhqn_0 D ) + USE SIGNAL
      + ROUTED M2 ( 40081 62235 ) ( 40716 * )
      NEW M1 ( 40081 62235 ) VIA12
      NEW M1 ( 40716 62235 ) VIA12 ;
END NETS
END DESIGN
