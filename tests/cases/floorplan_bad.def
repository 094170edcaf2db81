VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gorzowa_cli ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 104320 64320 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 1852 BY 1 STEP 54 0 ;
TRACKS X 16 DO 1630 STEP 64 LAYER M7 ;
COMPONENTS 4 ;
    - u_estimate.g_page\[0\].g_bank\[0\].g_slice\[0\].u_ram.u_ram fakeram_256x64 + FIXED ( 7160 12000 ) E ;
    - u_estimate.g_page\[0\].g_bank\[1\].g_slice\[0\].u_ram.u_ram fakeram_256x64 + FIXED ( 60000 20000 ) N ;
    - u_lane.acc_q\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 59000 30000 ) N ;
    - u_lane.acc_q\[1\] SDFHx1_ASAP7_75t_R + PLACED ( 30000 3000 ) N ;
END COMPONENTS
PINS 3 ;
    - tone_tvalid + NET tone_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 50000 64278 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -42 ) ( 16 42 )
        + PLACED ( 20016 42 ) N ;
    - rpt_valid + NET rpt_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 -12 ) ( 24 12 )
        + PLACED ( 24 30000 ) N ;
END PINS
BLOCKAGES 1 ;
    - LAYER M7 RECT ( 0 0 ) ( 32 64320 ) ;
END BLOCKAGES
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M7 32 + SHAPE STRIPE ( 208 10000 ) ( 208 11600 ) ;
END SPECIALNETS
NETS 1 ;
    - feed ( u_lane.acc_q[0] D )
      + ROUTED M7 ( 400 5000 ) ( * 9000 )
      NEW M6 ( 300 9000 ) ( 500 * ) ;
END NETS
END DESIGN
