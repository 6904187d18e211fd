// Model of the kit's flip-flop with asynchronous set and reset, for the simulator.
module DFFASRHQNx1_ASAP7_75t_L (
  output QN,
  input  D,
  input  RESETN,
  input  SETN,
  input  CLK
);

  reg state;

  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!RESETN)
      state <= 1'b0;
    else if (!SETN)
      state <= 1'b1;
    else
      state <= D;

  assign QN = ~state;

endmodule
