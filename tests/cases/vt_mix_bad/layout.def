VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vt_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 10800 ) ;
COMPONENTS 7 ;
    - u_fast0 INVx1_ASAP7_75t_SL + PLACED ( 1080 1080 ) N ;
    - u_fast1 NAND2xp5_ASAP7_75t_SL + PLACED ( 2160 1080 ) N ;
    - u_low0 INVx1_ASAP7_75t_L + PLACED ( 3240 1080 ) N ;
    - u_regular0 BUFx2_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
    - u_tap0 TAPCELL_ASAP7_75t_R + FIXED ( 0 1080 ) N ;
    - u_fill0 FILLERxp5_ASAP7_75t_R + PLACED ( 5400 1080 ) N ;
    - u_decap0 DECAPx1_ASAP7_75t_SL + PLACED ( 6480 1080 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
END DESIGN
