// Bench of the SRAM case: a reset, then an idle window that the bench marks.
`timescale 1ns/1ps

module sram_case_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  always #0.5 clk = ~clk;

  sram_case dut (.clk (clk), .rst_n (rst_n));

  // The fall at time 0 clears the synchronizer before the first edge
  initial begin
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    #0.3;
    rst_n = 1'b1;
    repeat (20) @(posedge clk);
    $display("FIGURE steady_start_ns %0.1f", $realtime);
    repeat (100) @(posedge clk);
    $display("FIGURE steady_end_ns %0.1f", $realtime);
    repeat (2) @(posedge clk);
    $display("BENCH PASS");
    $finish;
  end

endmodule
