// Model of the kit's inverter, for the simulator.
module INVx1_ASAP7_75t_L (
  output Y,
  input  A
);

  assign Y = ~A;

endmodule
