// Patched side that stages the plain flop's input in a new flop behind a new clock gate.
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
  logic staged_clk;
  logic staged_b;

  ICGx1_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

  always_ff @(posedge gated_clk) gated_q <= a;

  ICGx1_ASAP7_75t_L u_icg_staged (
    .CLK  (clk),
    .ENA  (a),
    .SE   (scan_en),
    .GCLK (staged_clk)
  );

  always_ff @(posedge staged_clk) staged_b <= b;

  always_ff @(posedge clk) plain_q <= staged_b;

  assign grant = a & b;

endmodule
