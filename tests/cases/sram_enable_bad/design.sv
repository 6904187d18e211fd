// Two SRAMs, one enabled in every cycle and one clocked without its enable.
`timescale 1ns/1ps

module sram_case (
  input logic clk,
  input logic rst_n
);

  logic       rst_sync_n;
  logic [1:0] phase;

  snc_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_sync_n (rst_sync_n)
  );

  always_ff @(posedge clk)
    if (!rst_sync_n)
      phase <= 2'd0;
    else
      phase <= phase + 2'd1;

  // Enable tied high, through reset and idle
  fakeram_256x64 u_stuck (
    .clk     (clk),
    .ce_in   (1'b1),
    .we_in   (1'b0),
    .addr_in (8'd0),
    .wd_in   (64'd0),
    .rd_out  ()
  );

  // Clock taken before the gate, with an enable in one cycle of four
  fakeram_256x64 u_ungated (
    .clk     (clk),
    .ce_in   (rst_sync_n && phase == 2'd0),
    .we_in   (1'b0),
    .addr_in (8'd0),
    .wd_in   (64'd0),
    .rd_out  ()
  );

endmodule

// Named as the router's synchronizer, so that the check finds its output
module snc_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst_sync_n
);

  logic first;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      first <= 1'b0;
      rst_sync_n <= 1'b0;
    end else begin
      first <= 1'b1;
      rst_sync_n <= first;
    end

endmodule

// Stub with the pins of the macro
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  assign rd_out = '0;

endmodule
