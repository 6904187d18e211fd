// AHB-Lite slave that hands register transfers to the clock-domain bridge.
module snc_ahb_slave (
  input  logic        hclk,
  input  logic        gated_hclk,
  input  logic        rst,

  // AHB-LITE
  input  logic        hsel,
  input  logic [11:0] haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  htrans,            // bit 0 tells only SEQ from NONSEQ and BUSY from IDLE
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  // BRIDGE
  output logic        request,
  output logic [9:0]  request_addr,
  output logic        request_write,
  output logic [31:0] request_wdata,
  input  logic        response,
  input  logic        response_error,
  input  logic [31:0] response_rdata,

  output logic        clock_enable
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    ERROR_FIRST,
    ERROR_SECOND
  } state_t;

  state_t      state;
  state_t      state_next;
  logic        accept;
  logic        bad_transfer;
  logic [9:0]  phase_addr;
  logic        phase_write;

  // ADDRESS PHASE
  // These registers run on the ungated clock, because an address phase
  // arrives without warning.
  assign accept = hsel & hready & htrans[1] & hreadyout;
  assign bad_transfer = (hsize != 3'b010) | (haddr[1:0] != 2'b00);

  always_ff @(posedge hclk) begin
    if (rst) begin
      phase_addr <= '0;
      phase_write <= 1'b0;
    end else if (accept) begin
      phase_addr <= haddr[11:2];
      phase_write <= hwrite;
    end
  end

  // TRANSFER STATE
  always_comb begin
    state_next = state;
    case (state)
      IDLE,
      ERROR_SECOND: begin
        if (accept) begin
          state_next = bad_transfer ? ERROR_FIRST : WAIT;
        end else begin
          state_next = IDLE;
        end
      end
      WAIT: begin
        if (response) begin
          state_next = response_error ? ERROR_FIRST : IDLE;
        end
      end
      ERROR_FIRST: begin
        state_next = ERROR_SECOND;
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge hclk) begin
    if (rst) begin
      state <= IDLE;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
    end else begin
      state <= state_next;
      hreadyout <= (state_next == IDLE) | (state_next == ERROR_SECOND);
      hresp <= (state_next == ERROR_FIRST) | (state_next == ERROR_SECOND);
    end
  end

  // READ DATA
  always_ff @(posedge gated_hclk) begin
    if (rst) begin
      hrdata <= '0;
    end else if (response & ~response_error) begin
      hrdata <= response_rdata;
    end
  end

  // BRIDGE REQUEST
  // Write data is valid for the whole data phase, so the bridge takes it
  // straight from the bus when it launches the request.
  assign request = (state == WAIT);
  assign request_addr = phase_addr;
  assign request_write = phase_write;
  assign request_wdata = hwdata;

  assign clock_enable = rst | (state == WAIT);

endmodule
