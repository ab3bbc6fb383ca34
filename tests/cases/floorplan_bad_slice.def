VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN epi_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 140184 231120 ) ;
COMPONENTS 15 ;
    - g_lane\[0\].u_column.u_macro fakeram7_256x32 + FIRM ( 0 189120 ) FN ;
    - g_lane\[0\].u_weights.u_macro fakeram_256x128 + FIRM ( 0 105120 ) FN ;
    - g_lane\[0\].u_staging.u_macro fakeram_256x128 + FIRM ( 0 21120 ) FN ;
    - g_lane\[1\].u_column.u_macro fakeram7_256x32 + FIRM ( 61732 189120 ) N ;
    - g_lane\[1\].u_weights.u_macro fakeram_256x128 + FIRM ( 53372 105120 ) N ;
    - g_lane\[1\].u_staging.u_macro fakeram_256x128 + FIRM ( 53372 21120 ) N ;
    - g_lane\[2\].u_column.u_macro fakeram7_256x32 + FIRM ( 70092 189120 ) FN ;
    - g_lane\[2\].u_weights.u_macro fakeram_256x128 + FIRM ( 70092 105120 ) FN ;
    - g_lane\[2\].u_staging.u_macro fakeram_256x128 + FIRM ( 70092 21120 ) FN ;
    - g_lane\[3\].u_column.u_macro fakeram7_256x32 + FIRM ( 131824 189120 ) N ;
    - g_lane\[3\].u_weights.u_macro fakeram_256x128 + FIRM ( 123464 105120 ) N ;
    - g_lane\[3\].u_staging.u_macro fakeram_256x128 + FIRM ( 123464 21120 ) N ;
    - flop_a SDFHx1_ASAP7_75t_R + PLACED ( 30024 5130 ) N ;
    - flop_b SDFHx1_ASAP7_75t_R + PLACED ( 30024 5400 ) FS ;
    - buffer_c BUFx2_ASAP7_75t_R + PLACED ( 31104 5130 ) N ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + PLACED ( 70092 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + PLACED ( 20000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + PLACED ( 21000 0 ) N ;
    - north_psum_data[0] + NET north_psum_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + PLACED ( 25000 0 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + PLACED ( 40000 0 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M6 288 + SHAPE STRIPE ( 0 1000 ) ( 140184 1000 ) ;
END SPECIALNETS
NETS 5 ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_a SI ) + USE SIGNAL ;
    - chain_a ( flop_a QN ) ( buffer_c A ) + USE SIGNAL ;
    - chain_b ( buffer_c Y ) ( flop_b SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( flop_b QN ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( flop_a SE ) ( flop_b SE ) + USE SIGNAL ;
END NETS
END DESIGN
