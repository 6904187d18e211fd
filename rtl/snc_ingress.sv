// Request ingress of one port: accept register, skid, hash stage and lookup register.
module snc_ingress
  import snc_pkg::*;
#(
  parameter int SHADOW_BANKS = 8
) (
  input  logic                  clk,
  input  logic                  gated_clk,
  input  logic                  rst,
  input  logic                  port_enable,

  input  logic                  req_valid,
  output logic                  req_ready,
  input  logic [ADDR_WIDTH-1:0] req_addr,
  input  logic [4:0]            req_core,
  input  logic [3:0]            req_opcode,

  input  logic                  cfg_enable,
  input  logic                  init_done,
  input  logic                  cfg_mode,
  input  logic [1:0]            cfg_granule,
  input  logic [15:0]           cfg_alloc_mask,
  input  logic [15:0]           cfg_unique_mask,
  input  logic [3:0]            fallback,

  output logic                  slot_request,
  output logic                  slot_request_next,
  output logic [3:0]            slot_bank,
  output logic                  slot_allocates,
  input  logic                  slot_grant,

  output logic [7:0]            map_index,

  output logic                  lookup_valid,
  output logic [3:0]            lookup_bank,
  output logic [ADDR_WIDTH-1:0] lookup_addr,
  output logic [4:0]            lookup_core,
  output logic [3:0]            lookup_opcode,
  output logic                  lookup_allocates,
  output logic                  lookup_unique,
  output logic [4:0]            lookup_global_slice,
  output logic [2:0]            lookup_start,
  output logic                  lookup_flat,
  output logic [3:0]            lookup_fallback,

  output logic                  clock_enable
);

  logic                  ready_q;
  logic                  accept;
  logic                  advance;
  logic                  hash_load;
  logic                  hash_valid;
  logic                  hash_valid_next;
  logic [ADDR_WIDTH-1:0] hash_addr;
  logic [4:0]            hash_core;
  logic [3:0]            hash_opcode;
  logic                  skid_valid;
  logic                  skid_valid_next;
  logic [ADDR_WIDTH-1:0] skid_addr;
  logic [4:0]            skid_core;
  logic [3:0]            skid_opcode;
  logic                  enable_q;

  logic [LINE_WIDTH-1:0] line;
  logic [5:0]            bank_fold;
  logic [3:0]            bank_index;
  logic                  allocates;

  // HANDSHAKE
  assign accept = req_valid & ready_q;
  assign advance = hash_valid & slot_grant;
  assign hash_load = (skid_valid | accept) & (~hash_valid | advance);
  assign hash_valid_next = hash_load | (hash_valid & ~advance);
  assign skid_valid_next = (skid_valid & ~advance) | (accept & hash_valid & ~advance);

  // The port enable falls at once with rst_n, so no request is taken while the
  // core is in reset.
  assign req_ready = ready_q & port_enable;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= cfg_enable & init_done & ~skid_valid_next;
    end
  end

  // ACCEPT REGISTER
  // Sampled on the ungated clock because a request arrives without warning.
  always_ff @(posedge clk) begin
    if (rst) begin
      hash_valid <= 1'b0;
    end else begin
      hash_valid <= hash_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (hash_load) begin
      hash_addr <= skid_valid ? skid_addr : req_addr;
      hash_core <= skid_valid ? skid_core : req_core;
      hash_opcode <= skid_valid ? skid_opcode : req_opcode;
    end
  end

  // SKID REGISTER
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (accept & hash_valid & ~advance) begin
      skid_addr <= req_addr;
      skid_core <= req_core;
      skid_opcode <= req_opcode;
    end
  end

  // HASH STAGE
  assign line = hash_addr[ADDR_WIDTH-1:6];
  assign bank_fold = fold6(line);
  assign bank_index = 4'(bank_fold % 6'(SHADOW_BANKS));
  assign allocates = cfg_alloc_mask[hash_opcode];

  assign slot_request = hash_valid;
  assign slot_request_next = hash_valid_next;
  assign slot_bank = bank_index;
  assign slot_allocates = allocates;

  always_comb begin
    case (cfg_granule)
      2'd0:    map_index = hash_addr[37:30];
      2'd1:    map_index = hash_addr[39:32];
      2'd2:    map_index = hash_addr[41:34];
      default: map_index = hash_addr[43:36];
    endcase
  end

  // LOOKUP REGISTER
  // Mode and fallback flags are bound here, as the request leaves the hash stage.
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= advance;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (advance) begin
      lookup_bank <= bank_index;
      lookup_addr <= hash_addr;
      lookup_core <= hash_core;
      lookup_opcode <= hash_opcode;
      lookup_allocates <= allocates;
      lookup_unique <= allocates & cfg_unique_mask[hash_opcode];
      lookup_global_slice <= fold5(line);
      lookup_start <= fold3(line);
      lookup_flat <= cfg_mode;
      lookup_fallback <= fallback;
    end
  end

  // UNIT CLOCK ENABLE
  always_ff @(posedge clk) begin
    if (rst) begin
      enable_q <= 1'b0;
    end else begin
      enable_q <= hash_valid_next | advance | lookup_valid;
    end
  end

  assign clock_enable = enable_q | rst;

endmodule
