VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN epi_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 594810 336150 ) ;
TRACKS X 16 DO 9294 STEP 64 LAYER M7 ;
COMPONENTS 4 ;
    - g_slice\[0\].u_slice epi_slice + FIXED ( 2052 100170 ) N ;
    - g_slice\[1\].u_slice epi_slice + FIXED ( 152226 100170 ) N ;
    - g_slice\[2\].u_slice epi_slice + FIXED ( 302400 100170 ) N ;
    - g_slice\[3\].u_slice epi_slice + FIXED ( 454574 100170 ) N ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + PLACED ( 297468 42 ) N ;
    - reg_clk + NET reg_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 84 12 )
        + PLACED ( 594768 200000 ) N ;
END PINS
BLOCKAGES 2 ;
    - LAYER M7 RECT ( 128 0 ) ( 160 336150 ) ;
    - LAYER M7 RECT ( 320 0 ) ( 352 336150 ) ;
END BLOCKAGES
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M9 1600 + SHAPE STRIPE ( 4800 0 ) ( 4800 336150 )
      NEW M7 32 + SHAPE STRIPE ( 336 0 ) ( 336 336150 ) ;
END SPECIALNETS
END DESIGN
