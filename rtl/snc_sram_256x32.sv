// Single-port 256x32 SRAM with its own clock gate, for the affinity map.
module snc_sram_256x32 (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  logic access;
  logic macro_clk;

  // No access in reset or shift
  assign access = ce & ~rst & ~scan_en;

  // The macro clock toggles only in access cycles. Its read data is therefore valid
  // only in the cycle after a read and must not be used later.
  snc_clock_gate u_cg (
    .clk         (clk),
    .enable      (access),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  fakeram7_256x32 u_macro (
    .clk     (macro_clk),
    .ce_in   (access),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
