module scan_case (clk, hclk, rst_n, hresetn, scan_en, test_mode, data_in, scan_in, scan_out);
  input clk;
  input hclk;
  input rst_n;
  input hresetn;
  input scan_en;
  input test_mode;
  input [1:0] data_in;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire count0;
  wire count1;
  wire count2;
  wire count3;
  wire count0_next;
  wire count2_next;
  wire count3_next;
  wire enable;
  wire held;
  wire gated_hclk;

  // Chain 0 on clk
  XOR2xp5_ASAP7_75t_R \u_count.next0  (.A(data_in[0]), .B(count3), .Y(count0_next));
  NAND2xp5_ASAP7_75t_R \u_count.next2  (.A(count1), .B(data_in[1]), .Y(count2_next));
  XOR2xp5_ASAP7_75t_R \u_count.next3  (.A(count2), .B(count0), .Y(count3_next));
  SDFHx1_ASAP7_75t_R \u_count.bits[0]  (.CLK(clk), .D(count0_next), .SE(scan_en), .SI(scan_in[0]), .QN(count0));
  SDFHx1_ASAP7_75t_R \u_count.bits[1]  (.CLK(clk), .D(count0), .SE(scan_en), .SI(count0), .QN(count1));
  SDFHx2_ASAP7_75t_L \u_count.bits[2]  (.CLK(clk), .D(count2_next), .SE(scan_en), .SI(count1), .QN(count2));
  SDFHx1_ASAP7_75t_R \u_count.bits[3]  (.CLK(clk), .D(count3_next), .SE(scan_en), .SI(count2), .QN(count3));
  BUFx2_ASAP7_75t_R scan_out_buffer_0 (.A(count3), .Y(scan_out[0]));

  // Chain 1 on hclk, one flop behind a clock gate
  ICGx1_ASAP7_75t_R \u_ahb.gate  (.CLK(hclk), .ENA(enable), .SE(scan_en), .GCLK(gated_hclk));
  SDFHx1_ASAP7_75t_R \u_ahb.enable  (.CLK(hclk), .D(data_in[0]), .SE(scan_en), .SI(scan_in[1]), .QN(enable));
  SDFHx1_ASAP7_75t_R \u_ahb.held  (.CLK(gated_hclk), .D(data_in[1]), .SE(scan_en), .SI(enable), .QN(held));
  BUFx2_ASAP7_75t_R scan_out_buffer_1 (.A(held), .Y(scan_out[1]));
endmodule
