// Model of the kit's integrated clock gate, for the simulator.
module ICGx1_ASAP7_75t_L (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg open_latch;

  always_latch
    if (!CLK)
      open_latch = ENA | SE;

  assign GCLK = CLK & open_latch;

endmodule
