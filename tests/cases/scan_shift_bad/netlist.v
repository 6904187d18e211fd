module scan_case (clk, hclk, rst_n, hresetn, scan_en, test_mode, scan_in, scan_out);
  input clk;
  input hclk;
  input rst_n;
  input hresetn;
  input scan_en;
  input test_mode;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire chain0_0;
  wire chain0_1;
  wire chain0_2;
  wire chain1_0;
  wire chain1_0_inverted;
  wire chain1_1;

  SDFHx1_ASAP7_75t_R \u_first.bits[0]  (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(chain0_0));
  SDFHx1_ASAP7_75t_R \u_first.bits[1]  (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain0_0), .QN(chain0_1));
  SDFHx1_ASAP7_75t_L \u_first.bits[2]  (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain0_1), .QN(chain0_2));
  BUFx2_ASAP7_75t_R scan_out_buffer_0 (.A(chain0_2), .Y(scan_out[0]));

  // An inverter between two flops that the chain list does not show
  SDFHx1_ASAP7_75t_R \u_second.bits[0]  (.CLK(hclk), .D(1'b1), .SE(scan_en), .SI(scan_in[1]), .QN(chain1_0));
  INVx1_ASAP7_75t_R \u_second.stray  (.A(chain1_0), .Y(chain1_0_inverted));
  SDFHx1_ASAP7_75t_R \u_second.bits[1]  (.CLK(hclk), .D(1'b1), .SE(scan_en), .SI(chain1_0_inverted), .QN(chain1_1));
  BUFx2_ASAP7_75t_R scan_out_buffer_1 (.A(chain1_1), .Y(scan_out[1]));
endmodule
