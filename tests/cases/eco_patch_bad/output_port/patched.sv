// Patched side whose grant, an output without a register, changes from AND to OR.
module snc_router (
  input  logic clk,
  input  logic scan_en,
  input  logic enable,
  input  logic a,
  input  logic b,
  output logic grant,
  output logic gated_q,
  output logic plain_q
);

  logic gated_clk;

  ICGx1_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

  always_ff @(posedge gated_clk) gated_q <= a;

  always_ff @(posedge clk) plain_q <= b;

  assign grant = a | b;

endmodule
