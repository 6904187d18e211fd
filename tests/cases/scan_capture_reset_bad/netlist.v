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
  wire one;
  wire first_qn;
  wire rst_sync_n;
  wire next0;
  wire next1;
  wire bit0;
  wire bit1;
  wire held;

  // Reset synchronizer with no test bypass: test_mode is left unused
  TIEHIx1_ASAP7_75t_R \u_reset_sync.one  (.H(one));
  DFFASRHQNx1_ASAP7_75t_L \u_reset_sync.u_stage1  (.CLK(clk), .D(one), .RESETN(rst_n), .SETN(one), .QN(first_qn));
  DFFASRHQNx1_ASAP7_75t_L \u_reset_sync.u_stage2  (.CLK(clk), .D(first_qn), .RESETN(one), .SETN(rst_n), .QN(rst_sync_n));

  // Chain 0 on clk, with a synchronous reset
  AND2x2_ASAP7_75t_R \u_count.next0  (.A(data_in[0]), .B(rst_sync_n), .Y(next0));
  AND2x2_ASAP7_75t_R \u_count.next1  (.A(bit0), .B(rst_sync_n), .Y(next1));
  SDFHx1_ASAP7_75t_R \u_count.bits[0]  (.CLK(clk), .D(next0), .SE(scan_en), .SI(scan_in[0]), .QN(bit0));
  SDFHx1_ASAP7_75t_R \u_count.bits[1]  (.CLK(clk), .D(next1), .SE(scan_en), .SI(bit0), .QN(bit1));
  BUFx2_ASAP7_75t_R scan_out_buffer_0 (.A(bit1), .Y(scan_out[0]));

  // Chain 1 on hclk
  SDFHx1_ASAP7_75t_R \u_ahb.held  (.CLK(hclk), .D(data_in[1]), .SE(scan_en), .SI(scan_in[1]), .QN(held));
  BUFx2_ASAP7_75t_R scan_out_buffer_1 (.A(held), .Y(scan_out[1]));
endmodule
