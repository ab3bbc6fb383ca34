VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cell_report_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 4 ;
    - u_tap TAPCELL_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_fill FILLERxp5_ASAP7_75t_R + PLACED ( 1000 0 ) N ;
    - u_nand NAND2x1_ASAP7_75t_R + PLACED ( 2000 0 ) N ;
    - u_clock ICGx1_ASAP7_75t_SL + PLACED ( 3000 0 ) N ;
END COMPONENTS
END DESIGN
