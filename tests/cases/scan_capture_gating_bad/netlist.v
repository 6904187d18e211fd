module scan_case (clk, hclk, rst_n, hresetn, scan_en, test_mode, data_in, scan_in, scan_out);
  input clk;
  input hclk;
  input rst_n;
  input hresetn;
  input scan_en;
  input test_mode;
  input [1:0] data_in;
  input [0:0] scan_in;
  output [0:0] scan_out;
  wire enable;
  wire in_reset;
  wire clear;
  wire clear_clk;
  wire held;
  wire pass;
  wire plain_clk;
  wire plain;

  // A clock gate that opens in reset only
  SDFHx1_ASAP7_75t_R \u_unit.enable  (.CLK(clk), .D(data_in[0]), .SE(scan_en), .SI(scan_in[0]), .QN(enable));
  INVx1_ASAP7_75t_R \u_unit.reset_inverter  (.A(rst_n), .Y(in_reset));
  AND2x2_ASAP7_75t_R \u_unit.clear_enable  (.A(enable), .B(in_reset), .Y(clear));
  ICGx1_ASAP7_75t_R \u_unit.clear_gate  (.CLK(clk), .ENA(clear), .SE(scan_en), .GCLK(clear_clk));
  SDFHx1_ASAP7_75t_R \u_unit.cleared  (.CLK(clear_clk), .D(data_in[1]), .SE(scan_en), .SI(enable), .QN(held));

  // A clock gated by plain logic without a latch
  OR2x2_ASAP7_75t_R \u_unit.pass_enable  (.A(scan_en), .B(in_reset), .Y(pass));
  AND2x2_ASAP7_75t_R \u_unit.plain_gate  (.A(clk), .B(pass), .Y(plain_clk));
  SDFHx1_ASAP7_75t_R \u_unit.plain  (.CLK(plain_clk), .D(enable), .SE(scan_en), .SI(held), .QN(plain));
  BUFx2_ASAP7_75t_R scan_out_buffer_0 (.A(plain), .Y(scan_out[0]));
endmodule
