// Toggle handshake that carries register transfers between hclk and clk.
module snc_bridge (
  // HCLK SIDE
  input  logic        hclk,
  input  logic        gated_hclk,
  input  logic        hclk_rst,
  input  logic        request,
  input  logic [9:0]  request_addr,
  input  logic        request_write,
  input  logic [31:0] request_wdata,
  output logic        response,
  output logic        response_error,
  output logic [31:0] response_rdata,

  // CLK SIDE
  input  logic        clk,
  input  logic        gated_clk,
  input  logic        clk_rst,
  output logic        cfg_request,
  output logic [9:0]  cfg_addr,
  output logic        cfg_write,
  output logic [31:0] cfg_wdata,
  input  logic        cfg_response,
  input  logic        cfg_error,
  input  logic [31:0] cfg_rdata,

  output logic        clock_enable
);

  logic        request_toggle;
  logic        issued;
  logic        acknowledge_seen;
  logic        clk_reset_seen;
  logic        outstanding;
  logic        issue;
  logic [9:0]  held_addr;
  logic        held_write;
  logic [31:0] held_wdata;

  logic        hclk_reset_q;
  logic        request_seen;
  logic        hclk_reset_seen;
  logic        acknowledge_toggle;
  logic        busy;
  logic        pending;
  logic        take;
  logic        absorb;
  logic        held_error;
  logic [31:0] held_rdata;

  // HCLK SIDE SYNCHRONIZERS
  // The crossing synchronizers have no reset. They follow their source
  // within two cycles, so a reset of one domain alone never makes an edge.
  snc_sync2 #(.WIDTH(2)) u_sync_hclk (
    .clk      (hclk),
    .rst      (1'b0),
    .async_in ({acknowledge_toggle, clk_rst}),
    .sync_out ({acknowledge_seen, clk_reset_seen})
  );

  // REQUEST LAUNCH
  // A new toggle waits until the previous one has been acknowledged, which
  // after hresetn may be an access that is still running on the clk side.
  assign outstanding = request_toggle ^ acknowledge_seen;
  assign issue = request & ~issued & ~outstanding & ~clk_reset_seen;

  // The request toggle is cleared only while both domains are in reset,
  // because a reset of one domain alone must not create a toggle.
  always_ff @(posedge gated_hclk) begin
    if (hclk_rst) begin
      issued <= 1'b0;
      if (clk_reset_seen) begin
        request_toggle <= 1'b0;
      end
    end else if (issue) begin
      issued <= 1'b1;
      request_toggle <= ~request_toggle;
    end else if (response) begin
      issued <= 1'b0;
    end
  end

  // Held for the clk side until the acknowledge returns, so hresetn leaves
  // them alone.
  always_ff @(posedge gated_hclk) begin
    if (issue) begin
      held_addr <= request_addr;
      held_write <= request_write;
      held_wdata <= request_wdata;
    end
  end

  // RESPONSE
  // A transfer that has not launched gets ERROR at once while the clk side
  // is in reset. One that has launched waits for its acknowledge, which the
  // clk side returns with held_error set when its reset dropped the access.
  assign response = request & (issued ? ~outstanding : clk_reset_seen);
  assign response_error = ~issued | held_error;
  assign response_rdata = held_rdata;

  // CLK SIDE SYNCHRONIZERS
  // hresetn arrives with the AHB-Lite input budget, so it is registered on
  // hclk first and the crossing starts at a flop.
  always_ff @(posedge hclk) begin
    hclk_reset_q <= hclk_rst;
  end

  snc_sync2 #(.WIDTH(2)) u_sync_clk (
    .clk      (clk),
    .rst      (1'b0),
    .async_in ({request_toggle, hclk_reset_q}),
    .sync_out ({request_seen, hclk_reset_seen})
  );

  // REQUEST TAKE
  // A toggle that arrives while the hclk side is in reset is acknowledged
  // without an access, since nobody waits for its answer.
  assign pending = (request_seen ^ acknowledge_toggle) & ~busy;
  assign take = pending & ~hclk_reset_seen;
  assign absorb = pending & hclk_reset_seen;

  always_ff @(posedge gated_clk) begin
    if (clk_rst) begin
      busy <= 1'b0;
      cfg_request <= 1'b0;
    end else begin
      cfg_request <= take;
      if (take) begin
        busy <= 1'b1;
      end else if (cfg_response) begin
        busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (take) begin
      cfg_addr <= held_addr;
      cfg_write <= held_write;
      cfg_wdata <= held_wdata;
    end
  end

  // ACKNOWLEDGE
  // In reset the acknowledge follows the request, and a toggle answered this
  // way carries an ERROR. held_error changes only together with the
  // acknowledge, because the hclk side may be sampling it.
  always_ff @(posedge gated_clk) begin
    if (clk_rst) begin
      acknowledge_toggle <= request_seen;
      if (request_seen ^ acknowledge_toggle) begin
        held_error <= 1'b1;
      end
    end else if (absorb) begin
      acknowledge_toggle <= request_seen;
    end else if (busy & cfg_response) begin
      acknowledge_toggle <= ~acknowledge_toggle;
      held_error <= cfg_error;
      held_rdata <= cfg_rdata;
    end
  end

  // A request keeps the toggles apart until it is answered, which covers the
  // busy cycles. The hclk-side registers change only while the slave waits,
  // and the slave's own enable covers those cycles.
  assign clock_enable = clk_rst | (request_seen ^ acknowledge_toggle);

endmodule
