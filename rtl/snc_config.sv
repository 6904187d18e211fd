// Register file of the clk domain, with the map and diagnostic windows.
module snc_config #(
  parameter int SHADOW_BANKS = 8
) (
  input  logic         clk,
  input  logic         gated_clk,
  input  logic         rst,

  // BRIDGE
  input  logic         request,
  input  logic [9:0]   request_addr,     // word address
  input  logic         request_write,
  input  logic [31:0]  request_wdata,
  output logic         response,
  output logic         response_error,
  output logic [31:0]  response_rdata,

  // CONFIGURATION
  output logic         cfg_enable,
  output logic         cfg_mode,
  output logic [1:0]   cfg_granule,
  output logic         cfg_parity_flip,
  output logic [15:0]  cfg_alloc_mask,
  output logic [15:0]  cfg_unique_mask,
  output logic [31:0]  cfg_cluster_slices,
  output logic [43:0]  threshold,        // 11 bits a cluster
  output logic         mode_trigger,

  // MAP WINDOW
  output logic         map_request,
  output logic         map_write,
  output logic [7:0]   map_index,
  output logic [31:0]  map_wdata,
  input  logic         map_done,
  input  logic [31:0]  map_rdata,

  // DIAGNOSTIC WINDOW
  output logic         diag_request,
  output logic         diag_write,
  output logic [3:0]   diag_bank,
  output logic [7:0]   diag_set,
  output logic [56:0]  diag_wdata,
  output logic [63:0]  diag_flip,
  input  logic         diag_done,
  input  logic [63:0]  diag_rdata,

  // STATUS AND EVENTS
  input  logic         init_done,
  input  logic         walk_active,
  input  logic         pending_mode,
  input  logic [3:0]   pending_cluster,
  input  logic [3:0]   sec_increment,
  input  logic [3:0]   ded_increment,
  input  logic [1:0]   map_error_increment,
  input  logic [3:0]   fallback,
  input  logic [3:0]   dwell_running,
  input  logic [255:0] occupancy,
  input  logic [43:0]  cluster_sum,

  output logic         clock_enable
);

  // WORD ADDRESSES
  localparam logic [9:0] ADDR_ID             = 10'h000;
  localparam logic [9:0] ADDR_CTRL           = 10'h001;
  localparam logic [9:0] ADDR_STATUS         = 10'h002;
  localparam logic [9:0] ADDR_ALLOC_MASK     = 10'h003;
  localparam logic [9:0] ADDR_UNIQUE_MASK    = 10'h004;
  localparam logic [9:0] ADDR_CLUSTER_SLICES = 10'h005;
  localparam logic [9:0] ADDR_SEC_COUNT      = 10'h00c;
  localparam logic [9:0] ADDR_DED_COUNT      = 10'h00d;
  localparam logic [9:0] ADDR_MAP_ERRORS     = 10'h00e;
  localparam logic [9:0] ADDR_DIAG_SEL       = 10'h010;
  localparam logic [9:0] ADDR_DIAG_CMD       = 10'h011;
  localparam logic [9:0] ADDR_DIAG_WDATA0    = 10'h012;
  localparam logic [9:0] ADDR_DIAG_WDATA1    = 10'h013;
  localparam logic [9:0] ADDR_DIAG_FLIP0     = 10'h014;
  localparam logic [9:0] ADDR_DIAG_FLIP1     = 10'h015;
  localparam logic [9:0] ADDR_DIAG_RDATA0    = 10'h016;
  localparam logic [9:0] ADDR_DIAG_RDATA1    = 10'h017;

  localparam logic [31:0] ID_VALUE = {24'h534e01, 8'(SHADOW_BANKS)};

  logic        is_threshold;
  logic        is_occupancy;
  logic        is_cluster_sum;
  logic        is_map;
  logic        mapped;
  logic        write;
  logic        diag_command;
  logic        diag_valid_bank;
  logic        immediate;
  logic [31:0] read_data;

  logic [11:0] diag_select;
  logic [31:0] diag_wdata0;
  logic [24:0] diag_wdata1;
  logic [63:0] diag_read_word;
  logic [15:0] sec_count;
  logic [15:0] ded_count;
  logic [15:0] map_error_count;
  logic [2:0]  sec_q;
  logic [2:0]  ded_q;
  logic [1:0]  map_error_q;
  logic        count_event;

  // DECODE
  assign is_threshold = (request_addr[9:2] == 8'h02);
  assign is_occupancy = (request_addr[9:5] == 5'b00010);
  assign is_cluster_sum = (request_addr[9:2] == 8'h18);
  assign is_map = (request_addr[9:8] == 2'b01);

  always_comb begin
    case (request_addr)
      ADDR_ID,
      ADDR_CTRL,
      ADDR_STATUS,
      ADDR_ALLOC_MASK,
      ADDR_UNIQUE_MASK,
      ADDR_CLUSTER_SLICES,
      ADDR_SEC_COUNT,
      ADDR_DED_COUNT,
      ADDR_MAP_ERRORS,
      ADDR_DIAG_SEL,
      ADDR_DIAG_CMD,
      ADDR_DIAG_WDATA0,
      ADDR_DIAG_WDATA1,
      ADDR_DIAG_FLIP0,
      ADDR_DIAG_FLIP1,
      ADDR_DIAG_RDATA0,
      ADDR_DIAG_RDATA1: mapped = 1'b1;
      default:          mapped = is_threshold | is_occupancy | is_cluster_sum | is_map;
    endcase
  end

  assign write = request & request_write;

  // A diagnostic command to a bank that does not exist ends in ERROR and
  // reaches no bank.
  assign diag_command = write & (request_addr == ADDR_DIAG_CMD)
                      & ((request_wdata == 32'd1) | (request_wdata == 32'd2));
  assign diag_valid_bank = (32'(diag_select[11:8]) < SHADOW_BANKS);

  // Map accesses and diagnostic commands answer when the core is done
  assign immediate = ~is_map & ~(diag_command & diag_valid_bank);

  // READ DATA
  always_comb begin
    read_data = '0;
    case (request_addr)
      ADDR_ID:             read_data = ID_VALUE;
      ADDR_CTRL:           read_data = {27'd0, cfg_parity_flip, cfg_granule, cfg_mode, cfg_enable};
      ADDR_STATUS:         read_data = {12'd0, dwell_running, 3'd0, pending_mode, pending_cluster,
                                        fallback, 2'd0, walk_active, init_done};
      ADDR_ALLOC_MASK:     read_data = {16'd0, cfg_alloc_mask};
      ADDR_UNIQUE_MASK:    read_data = {16'd0, cfg_unique_mask};
      ADDR_CLUSTER_SLICES: read_data = cfg_cluster_slices;
      ADDR_SEC_COUNT:      read_data = {16'd0, sec_count};
      ADDR_DED_COUNT:      read_data = {16'd0, ded_count};
      ADDR_MAP_ERRORS:     read_data = {16'd0, map_error_count};
      ADDR_DIAG_SEL:       read_data = {20'd0, diag_select};
      ADDR_DIAG_WDATA0:    read_data = diag_wdata0;
      ADDR_DIAG_WDATA1:    read_data = {7'd0, diag_wdata1};
      ADDR_DIAG_FLIP0:     read_data = diag_flip[31:0];
      ADDR_DIAG_FLIP1:     read_data = diag_flip[63:32];
      ADDR_DIAG_RDATA0:    read_data = diag_read_word[31:0];
      ADDR_DIAG_RDATA1:    read_data = diag_read_word[63:32];
      default: begin
        // Selected by compare with constant slices, because a part-select
        // with a computed base was read differently by the mutation flow.
        for (int cluster = 0; cluster < 4; cluster++) begin
          if (is_threshold && request_addr[1:0] == 2'(cluster)) begin
            read_data = {21'd0, threshold[11*cluster +: 11]};
          end
          if (is_cluster_sum && request_addr[1:0] == 2'(cluster)) begin
            read_data = {21'd0, cluster_sum[11*cluster +: 11]};
          end
        end
        for (int slice = 0; slice < 32; slice++) begin
          if (is_occupancy && request_addr[4:0] == 5'(slice)) begin
            read_data = {24'd0, occupancy[8*slice +: 8]};
          end
        end
      end
    endcase
  end

  // RESPONSE
  assign response = (request & immediate) | (map_request & map_done) | (diag_request & diag_done);
  assign response_error = request & (~mapped | (diag_command & ~diag_valid_bank));
  assign response_rdata = map_request ? map_rdata : read_data;

  // CONTROL REGISTERS
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      cfg_enable <= 1'b0;
      cfg_mode <= 1'b0;
      cfg_granule <= 2'd0;
      cfg_parity_flip <= 1'b0;
      cfg_alloc_mask <= 16'h001f;
      cfg_unique_mask <= 16'h001c;
      cfg_cluster_slices <= 32'hffff_ffff;
      threshold <= {4{11'h7ff}};
      mode_trigger <= 1'b0;
    end else begin
      mode_trigger <= write & (request_addr == ADDR_CTRL) & (request_wdata[1] != cfg_mode);
      if (write) begin
        if (request_addr == ADDR_CTRL) begin
          cfg_enable <= request_wdata[0];
          cfg_mode <= request_wdata[1];
          cfg_granule <= request_wdata[3:2];
          cfg_parity_flip <= request_wdata[4];
        end
        if (request_addr == ADDR_ALLOC_MASK) begin
          cfg_alloc_mask <= request_wdata[15:0];
        end
        if (request_addr == ADDR_UNIQUE_MASK) begin
          cfg_unique_mask <= request_wdata[15:0];
        end
        if (request_addr == ADDR_CLUSTER_SLICES) begin
          cfg_cluster_slices <= request_wdata;
        end
        for (int cluster = 0; cluster < 4; cluster++) begin
          if (is_threshold && request_addr[1:0] == 2'(cluster)) begin
            threshold[11*cluster +: 11] <= request_wdata[10:0];
          end
        end
      end
    end
  end

  // DIAGNOSTIC REGISTERS
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      diag_select <= '0;
      diag_wdata0 <= '0;
      diag_wdata1 <= '0;
      diag_flip <= '0;
      diag_read_word <= '0;
    end else begin
      if (write) begin
        if (request_addr == ADDR_DIAG_SEL) begin
          diag_select <= request_wdata[11:0];
        end
        if (request_addr == ADDR_DIAG_WDATA0) begin
          diag_wdata0 <= request_wdata;
        end
        if (request_addr == ADDR_DIAG_WDATA1) begin
          diag_wdata1 <= request_wdata[24:0];
        end
        if (request_addr == ADDR_DIAG_FLIP0) begin
          diag_flip[31:0] <= request_wdata;
        end
        if (request_addr == ADDR_DIAG_FLIP1) begin
          diag_flip[63:32] <= request_wdata;
        end
      end
      if (diag_request & diag_done & ~diag_write) begin
        diag_read_word <= diag_rdata;
      end
    end
  end

  assign diag_bank = diag_select[11:8];
  assign diag_set = diag_select[7:0];
  assign diag_wdata = {diag_wdata1, diag_wdata0};

  // CORE REQUESTS
  // Index and data come straight from the bridge, which holds them until
  // the transfer is answered.
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      map_request <= 1'b0;
      diag_request <= 1'b0;
      diag_write <= 1'b0;
    end else begin
      if (request & is_map) begin
        map_request <= 1'b1;
      end else if (map_done) begin
        map_request <= 1'b0;
      end
      if (diag_command & diag_valid_bank) begin
        diag_request <= 1'b1;
        diag_write <= request_wdata[1];
      end else if (diag_done) begin
        diag_request <= 1'b0;
      end
    end
  end

  assign map_write = request_write;
  assign map_index = request_addr[7:0];
  assign map_wdata = {18'd0, request_wdata[13:0]};

  // ERROR COUNTERS
  // Events are counted on the ungated clock and added a cycle later. A
  // write clears the counter, and events added in that cycle are lost.
  function automatic logic [2:0] ones(input logic [3:0] bits);
    return 3'(bits[0]) + 3'(bits[1]) + 3'(bits[2]) + 3'(bits[3]);
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      sec_q <= '0;
      ded_q <= '0;
      map_error_q <= '0;
    end else begin
      sec_q <= ones(sec_increment);
      ded_q <= ones(ded_increment);
      map_error_q <= 2'(map_error_increment[0]) + 2'(map_error_increment[1]);
    end
  end

  assign count_event = (|sec_q) | (|ded_q) | (|map_error_q);

  function automatic logic [15:0] saturate_add(input logic [15:0] count, input logic [2:0] events);
    logic [16:0] sum;
    sum = {1'b0, count} + {14'd0, events};
    return sum[16] ? 16'hffff : sum[15:0];
  endfunction

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      sec_count <= '0;
      ded_count <= '0;
      map_error_count <= '0;
    end else begin
      if (write & (request_addr == ADDR_SEC_COUNT)) begin
        sec_count <= '0;
      end else if (count_event) begin
        sec_count <= saturate_add(sec_count, sec_q);
      end
      if (write & (request_addr == ADDR_DED_COUNT)) begin
        ded_count <= '0;
      end else if (count_event) begin
        ded_count <= saturate_add(ded_count, ded_q);
      end
      if (write & (request_addr == ADDR_MAP_ERRORS)) begin
        map_error_count <= '0;
      end else if (count_event) begin
        map_error_count <= saturate_add(map_error_count, {1'b0, map_error_q});
      end
    end
  end

  // UNIT CLOCK GATE
  assign clock_enable = rst | request | map_request | diag_request | count_event | mode_trigger;

endmodule
