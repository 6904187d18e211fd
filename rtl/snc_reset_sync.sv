// Reset synchronizer with asynchronous assertion and synchronous release.
module snc_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic first_qn;
  logic second_qn;

  // The cells have only an inverted output, so the first stage is cleared and the
  // second is set by rst_n. second_qn is low in reset and rises on the second edge
  // after the release. Both stages stay out of the scan chains.
  DFFASRHQNx1_ASAP7_75t_L u_stage1 (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (rst_n),
    .SETN   (1'b1),
    .QN     (first_qn)
  );

  DFFASRHQNx1_ASAP7_75t_L u_stage2 (
    .CLK    (clk),
    .D      (first_qn),
    .RESETN (1'b1),
    .SETN   (rst_n),
    .QN     (second_qn)
  );

  // Tester drives reset directly
  assign rst_sync_n = test_mode ? rst_n : second_qn;

endmodule
