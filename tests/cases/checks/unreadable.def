VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fjc_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2592 2700 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 48 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_select_0 XOR2x2_ASAP7_75t_R + PLACED ( 108 ) N ;
END COMPONENTS
END DESIGN
