module scan_case (clk, scan_en, scan_in, scan_out);
  input clk;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire chain0_in;
  wire chain0_0;
  wire chain0_1;
  wire chain0_out;
  wire chain1_in;
  wire chain1_0;
  wire chain1_1;
  wire chain1_out;

  AND2x2_ASAP7_75t_R scan_in_gate_0 (.A(scan_in[0]), .B(scan_en), .Y(chain0_in));
  SDFHx1_ASAP7_75t_R \u_first.bits[0]  (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain0_in), .QN(chain0_0));
  SDFHx1_ASAP7_75t_R \u_first.bits[1]  (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain0_0), .QN(chain0_1));
  AND2x2_ASAP7_75t_R scan_out_gate_0 (.A(chain0_1), .B(scan_en), .Y(chain0_out));
  BUFx2_ASAP7_75t_R scan_out_buffer_0 (.A(chain0_out), .Y(scan_out[0]));

  AND2x2_ASAP7_75t_R scan_in_gate_1 (.A(scan_in[1]), .B(scan_en), .Y(chain1_in));
  SDFHx1_ASAP7_75t_R \u_second.bits[0]  (.CLK(clk), .D(1'b1), .SE(scan_en), .SI(chain1_in), .QN(chain1_0));
  SDFHx1_ASAP7_75t_R \u_second.bits[1]  (.CLK(clk), .D(1'b1), .SE(scan_en), .SI(chain1_0), .QN(chain1_1));
  AND2x2_ASAP7_75t_R scan_out_gate_1 (.A(chain1_1), .B(scan_en), .Y(chain1_out));
  BUFx2_ASAP7_75t_R scan_out_buffer_1 (.A(chain1_out), .Y(scan_out[1]));
endmodule
