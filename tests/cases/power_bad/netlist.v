module power_case (clk, rst, count);
  input clk;
  input rst;
  output [1:0] count;
  wire next0;
  wire next1;

  // Free-running toggles on the ungated clock, so every load draws the same power
  OR2x2_ASAP7_75t_R u_next0 (.A(count[0]), .B(rst), .Y(next0));
  DFFHQNx1_ASAP7_75t_R \count_reg[0]  (.CLK(clk), .D(next0), .QN(count[0]));
  OR2x2_ASAP7_75t_R u_next1 (.A(count[1]), .B(rst), .Y(next1));
  DFFHQNx1_ASAP7_75t_R \count_reg[1]  (.CLK(clk), .D(next1), .QN(count[1]));
endmodule
