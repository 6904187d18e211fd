VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN congestion_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
TRACKS X 16 DO 937 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 937 STEP 64 LAYER M6 ;
TRACKS X 12 DO 1250 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 1250 STEP 48 LAYER M4 ;
TRACKS X 9 DO 1666 STEP 36 LAYER M3 ;
TRACKS Y 9 DO 1666 STEP 36 LAYER M2 ;
COMPONENTS 1 ;
    - u_map.u_macro fakeram7_256x32 + FIXED ( 10000 9000 ) N ;
END COMPONENTS
PINS 1 ;
    - request_valid + NET request_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 30012 ) N ;
END PINS
NETS 1 ;
    - request_valid ( PIN request_valid ) ( u_map.u_macro ce_in ) + USE SIGNAL
      + ROUTED M4 ( 0 30012 ) ( 5004 * ) VIA45
      NEW M5 ( 5004 30012 ) ( * 40020 ) VIA56
      NEW M6 ( 5004 40020 ) ( 10400 * ) ;
END NETS
END DESIGN
