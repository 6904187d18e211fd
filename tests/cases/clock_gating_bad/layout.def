VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gating_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 54000 54000 ) ;
COMPONENTS 7 ;
    - u_cg_unit.u_icg ICGx1_ASAP7_75t_R + PLACED ( 43200 43200 ) N ;
    - u_unit.state_reg\[0\] DFFHQNx1_ASAP7_75t_R + PLACED ( 43200 44280 ) N ;
    - u_unit.state_reg\[1\] DFFHQNx1_ASAP7_75t_R + PLACED ( 45360 44280 ) N ;
    - u_unit.state_reg\[2\] SDFHx1_ASAP7_75t_R + PLACED ( 47520 44280 ) N ;
    - u_clock_buffer BUFx4_ASAP7_75t_R + PLACED ( 2160 2160 ) N ;
    - u_free.count_reg\[0\] DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 3240 ) N ;
    - u_free.count_reg\[1\] DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 3240 ) N ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -96 -12 ) ( 96 12 )
        + FIXED ( 96 1080 ) N ;
    - enable + NET enable + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -96 -12 ) ( 96 12 )
        + FIXED ( 96 5400 ) N ;
END PINS
NETS 4 ;
    - clk ( PIN clk ) ( u_cg_unit.u_icg CLK ) ( u_clock_buffer A ) + USE CLOCK ;
    - enable ( PIN enable ) ( u_cg_unit.u_icg ENA ) ( u_cg_unit.u_icg SE ) + USE SIGNAL ;
    - unit_clk ( u_cg_unit.u_icg GCLK ) ( u_unit.state_reg\[0\] CLK ) ( u_unit.state_reg\[1\] CLK )
      ( u_unit.state_reg\[2\] CLK ) + USE CLOCK ;
    - free_clk ( u_clock_buffer Y ) ( u_free.count_reg\[0\] CLK ) ( u_free.count_reg\[1\] CLK ) + USE CLOCK ;
END NETS
END DESIGN
