// Both resets from an unknown start, then idle ports, with every control output sampled for X.
`timescale 1ns/1ps

module four_state_tb;

  localparam real CLK_PERIOD = 1.0;
  localparam real HCLK_PERIOD = 2.5;
  localparam int RESET_HCLK_CYCLES = 8;
  localparam int WATCH_CYCLES = 400;     // past the 300-cycle shadow initialization

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  bit   watching = 1'b0;
  int   unknown_samples = 0;
  int   samples = 0;

  // CONTROL OUTPUTS
  wire req0_ready, req1_ready, dec0_valid, dec1_valid, rcl_valid, hreadyout, hresp;

  // Handshakes and controls idle, payloads unknown
  logic [51:0] payload_addr = 'x;
  logic [4:0]  payload_core = 'x;
  logic [3:0]  payload_opcode = 'x;
  logic [31:0] payload_word = 'x;

  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #0.37;
    forever #(HCLK_PERIOD / 2) hclk = ~hclk;
  end

  snc_router dut (
    .clk (clk), .rst_n (rst_n), .hclk (hclk), .hresetn (hresetn),
    .req0_valid (1'b0), .req0_ready (req0_ready), .req0_addr (payload_addr), .req0_core (payload_core),
    .req0_opcode (payload_opcode),
    .req1_valid (1'b0), .req1_ready (req1_ready), .req1_addr (payload_addr), .req1_core (payload_core),
    .req1_opcode (payload_opcode),
    .dec0_valid (dec0_valid), .dec0_ready (1'b1), .dec0_slice (), .dec0_chgrp (), .dec0_snoop (),
    .dec0_addr (), .dec0_core (), .dec0_opcode (),
    .dec1_valid (dec1_valid), .dec1_ready (1'b1), .dec1_slice (), .dec1_chgrp (), .dec1_snoop (),
    .dec1_addr (), .dec1_core (), .dec1_opcode (),
    .crd_valid (32'b0),
    .rcl_valid (rcl_valid), .rcl_ready (1'b1), .rcl_addr (), .rcl_owners (), .rcl_cause (),
    .hsel (1'b0), .haddr (payload_word[11:0]), .htrans (2'b00), .hwrite (payload_word[0]),
    .hsize (payload_word[2:0]), .hburst (payload_word[2:0]), .hprot (payload_word[3:0]),
    .hwdata (payload_word), .hready (1'b1), .hreadyout (hreadyout), .hresp (hresp), .hrdata (),
    .scan_en (1'b0), .test_mode (1'b0), .scan_in (24'b0), .scan_out ()
  );

  // SAMPLING
  // Every control output is sampled half a cycle after each edge of its own clock.
  task automatic sample(input string name, input logic value);
    samples++;
    if ($isunknown(value)) begin
      unknown_samples++;
      if (unknown_samples <= 20)
        $display("UNKNOWN %s at %0.3f ns", name, $realtime);
    end
  endtask

  always @(negedge clk) begin
    if (watching) begin
      sample("req0_ready", req0_ready);
      sample("req1_ready", req1_ready);
      sample("dec0_valid", dec0_valid);
      sample("dec1_valid", dec1_valid);
      sample("rcl_valid", rcl_valid);
    end
  end

  always @(negedge hclk) begin
    if (watching) begin
      sample("hreadyout", hreadyout);
      sample("hresp", hresp);
    end
  end

  // RESETS
  // Both resets overlap for the whole width. Sampling starts once the minimum width of four hclk
  // cycles has passed, since rst_n clears its outputs at once and hresetn at an edge.
  initial begin
    repeat (4) @(posedge hclk);
    watching = 1'b1;
    repeat (RESET_HCLK_CYCLES - 4) @(posedge hclk);
    #0.1 hresetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (WATCH_CYCLES) @(posedge clk);
    @(negedge hclk);
    $display("FOUR STATE samples %0d unknown %0d", samples, unknown_samples);
    $finish;
  end

endmodule
