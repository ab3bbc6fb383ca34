VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cell_report_clock ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 4 ;
    - clkbuf_root BUFx4_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - clkbuf_leaf BUFx4_ASAP7_75t_SL + PLACED ( 1000 0 ) N ;
    - u_data BUFx4_ASAP7_75t_SL + PLACED ( 2000 0 ) N ;
    - u_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 3000 0 ) N ;
END COMPONENTS
NETS 4 ;
    - clk ( PIN clk ) ( clkbuf_root A ) + USE CLOCK ;
    - clknet_root ( clkbuf_root Y ) ( clkbuf_leaf A ) + USE CLOCK ;
    - clknet_leaf ( clkbuf_leaf Y ) ( u_flop CLK ) + USE CLOCK ;
    - data ( u_data Y ) ( u_flop D ) + USE SIGNAL ;
END NETS
END DESIGN
