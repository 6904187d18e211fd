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

  // The tester drives reset directly. The bypass is built from kit cells, since
  // synthesis folded an inferred mux into logic that kept a structural path
  // from rst_n with test_mode held at 0.
  logic test_mode_n;

  INVx1_ASAP7_75t_L u_mission (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x1_ASAP7_75t_L u_bypass (
    .A1 (test_mode),
    .A2 (rst_n),
    .B1 (test_mode_n),
    .B2 (second_qn),
    .Y  (rst_sync_n)
  );

endmodule
