VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tree_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 108000 54000 ) ;
COMPONENTS 10 ;
    - u_tree.buffer0 BUFx2_ASAP7_75t_R + PLACED ( 4320 10800 ) N ;
    - u_tree.buffer1 BUFx2_ASAP7_75t_R + PLACED ( 15120 10800 ) N ;
    - u_tree.buffer2 BUFx2_ASAP7_75t_R + PLACED ( 25920 10800 ) N ;
    - u_tree.buffer3 BUFx2_ASAP7_75t_R + PLACED ( 36720 10800 ) N ;
    - u_tree.buffer4 BUFx2_ASAP7_75t_R + PLACED ( 47520 10800 ) N ;
    - u_tree.buffer5 BUFx2_ASAP7_75t_R + PLACED ( 58320 10800 ) N ;
    - u_tree.buffer6 BUFx2_ASAP7_75t_R + PLACED ( 69120 10800 ) N ;
    - u_tree.buffer7 BUFx2_ASAP7_75t_R + PLACED ( 79920 10800 ) N ;
    - u_far.data_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 90720 10800 ) N ;
    - u_near.data_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 2160 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -96 -12 ) ( 96 12 )
        + FIXED ( 96 1080 ) N ;
END PINS
NETS 9 ;
    - clk ( PIN clk ) ( u_tree.buffer0 A ) ( u_near.data_reg CLK ) + USE CLOCK ;
    - tree0 ( u_tree.buffer0 Y ) ( u_tree.buffer1 A ) + USE CLOCK ;
    - tree1 ( u_tree.buffer1 Y ) ( u_tree.buffer2 A ) + USE CLOCK ;
    - tree2 ( u_tree.buffer2 Y ) ( u_tree.buffer3 A ) + USE CLOCK ;
    - tree3 ( u_tree.buffer3 Y ) ( u_tree.buffer4 A ) + USE CLOCK ;
    - tree4 ( u_tree.buffer4 Y ) ( u_tree.buffer5 A ) + USE CLOCK ;
    - tree5 ( u_tree.buffer5 Y ) ( u_tree.buffer6 A ) + USE CLOCK ;
    - tree6 ( u_tree.buffer6 Y ) ( u_tree.buffer7 A ) + USE CLOCK ;
    - tree7 ( u_tree.buffer7 Y ) ( u_far.data_reg CLK ) + USE CLOCK ;
END NETS
END DESIGN
