// Bench of the toggle case: every load runs the same stimulus.
`timescale 1ns/1ps

module power_case_tb;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.5 clk = ~clk;

  power_case dut (.clk (clk), .rst (rst), .count ());

  initial begin
    repeat (4) @(posedge clk);
    rst = 1'b0;
    repeat (10) @(posedge clk);
    $display("FIGURE steady_start_ns %0.1f", $realtime);
    repeat (100) @(posedge clk);
    $display("FIGURE steady_end_ns %0.1f", $realtime);
    repeat (2) @(posedge clk);
    $display("BENCH PASS");
    $finish;
  end

endmodule
