// Fixed delay of a request payload from the map stage to the join stage.
module snc_delay_line #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data
);

  logic [DEPTH-1:0] stage_valid;
  logic [WIDTH-1:0] stage_data [DEPTH];

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[DEPTH-2:0], in_valid};
    end
  end

  // Each stage loads only behind a valid payload, which lets synthesis gate it.
  always_ff @(posedge clk) begin
    if (in_valid) begin
      stage_data[0] <= in_data;
    end
  end

  for (genvar i = 1; i < DEPTH; i++) begin : g_stage
    always_ff @(posedge clk) begin
      if (stage_valid[i-1]) begin
        stage_data[i] <= stage_data[i-1];
      end
    end
  end

  assign out_valid = stage_valid[DEPTH-1];
  assign out_data = stage_data[DEPTH-1];

endmodule
