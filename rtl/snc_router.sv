// SNC address router with its snoop-filter shadow.
module snc_router
  import snc_pkg::*;
#(
  parameter int SHADOW_BANKS = 8,
  localparam int SCAN_CHAINS = 26
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   hclk,
  input  logic                   hresetn,

  // REQUEST PORTS
  input  logic                   req0_valid,
  output logic                   req0_ready,
  input  logic [ADDR_WIDTH-1:0]  req0_addr,
  input  logic [4:0]             req0_core,
  input  logic [3:0]             req0_opcode,
  input  logic                   req1_valid,
  output logic                   req1_ready,
  input  logic [ADDR_WIDTH-1:0]  req1_addr,
  input  logic [4:0]             req1_core,
  input  logic [3:0]             req1_opcode,

  // DECISION PORTS
  output logic                   dec0_valid,
  input  logic                   dec0_ready,
  output logic [4:0]             dec0_slice,
  output logic [2:0]             dec0_chgrp,
  output logic [3:0]             dec0_snoop,
  output logic [ADDR_WIDTH-1:0]  dec0_addr,
  output logic [4:0]             dec0_core,
  output logic [3:0]             dec0_opcode,
  output logic                   dec1_valid,
  input  logic                   dec1_ready,
  output logic [4:0]             dec1_slice,
  output logic [2:0]             dec1_chgrp,
  output logic [3:0]             dec1_snoop,
  output logic [ADDR_WIDTH-1:0]  dec1_addr,
  output logic [4:0]             dec1_core,
  output logic [3:0]             dec1_opcode,

  // CREDIT RETURN AND RECALL
  input  logic [31:0]            crd_valid,
  output logic                   rcl_valid,
  input  logic                   rcl_ready,
  output logic [ADDR_WIDTH-1:0]  rcl_addr,
  output logic [3:0]             rcl_owners,
  output logic [1:0]             rcl_cause,

  // AHB-LITE
  input  logic                   hsel,
  input  logic [11:0]            haddr,
  input  logic [1:0]             htrans,
  input  logic                   hwrite,
  input  logic [2:0]             hsize,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]             hburst,           // single transfers and incrementing bursts alike
  input  logic [3:0]             hprot,            // no protection levels
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]            hwdata,
  input  logic                   hready,
  output logic                   hreadyout,
  output logic                   hresp,
  output logic [31:0]            hrdata,

  // TEST
  input  logic                   scan_en,
  input  logic                   test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,          // chains are stitched by the layout flow
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int DELAY_WIDTH = ADDR_WIDTH + 5 + 4 + 5 + 3 + 4;

  // RESETS
  logic rst_sync_n;
  logic port_enable;
  logic rst;
  logic hclk_rst;

  // UNIT CLOCKS
  logic [1:0] ingress_clk;
  logic [1:0] egress_clk;
  logic       sched_clk;
  logic       recall_clk;
  logic       monitor_clk;
  logic       config_clk;
  logic       bridge_clk;
  logic       ahb_clk;
  logic [1:0] ingress_enable;
  logic [1:0] egress_enable;
  logic       sched_enable;
  logic       recall_enable;
  logic       monitor_enable;
  logic       config_enable;
  logic       bridge_enable;
  logic       ahb_enable;
  logic [SHADOW_BANKS-1:0] bank_enable;

  // CONFIGURATION
  logic        cfg_enable;
  logic        cfg_mode;
  logic [1:0]  cfg_granule;
  logic        cfg_parity_flip;
  logic [15:0] cfg_alloc_mask;
  logic [15:0] cfg_unique_mask;
  logic [31:0] cfg_cluster_slices;
  logic [43:0] threshold;
  logic        mode_trigger;
  logic        map_request;
  logic        map_write;
  logic [7:0]  map_index;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] map_wdata;                          // reserved bits above 13 are written as zero
  /* verilator lint_on UNUSEDSIGNAL */
  logic        map_slot;
  logic        map_done;
  logic        diag_request;
  logic        diag_write;
  logic [3:0]  diag_bank;
  logic [7:0]  diag_set;
  logic [56:0] diag_wdata;
  logic [63:0] diag_flip;
  logic        diag_done;
  logic [63:0] diag_rdata;

  // MONITOR
  logic [3:0]   fallback;
  logic [3:0]   cluster_trigger;
  logic [3:0]   dwell_running;
  logic [255:0] occupancy;
  logic [43:0]  cluster_sum;
  logic [1:0]   decision_fire;
  logic [1:0]   decision_fire_q;
  logic [4:0]   decision_slice [2];

  // BRIDGE
  logic        ahb_request;
  logic [9:0]  ahb_request_addr;
  logic        ahb_request_write;
  logic [31:0] ahb_request_wdata;
  logic        ahb_response;
  logic        ahb_response_error;
  logic [31:0] ahb_response_rdata;
  logic        cfg_request;
  logic [9:0]  cfg_addr;
  logic        cfg_write;
  logic [31:0] cfg_wdata;
  logic        cfg_response;
  logic        cfg_error;
  logic [31:0] cfg_rdata;

  // HASH STAGE
  logic [1:0]  slot_request;
  logic [1:0]  slot_request_next;
  logic [3:0]  slot_bank [2];
  logic [1:0]  slot_allocates;
  logic [1:0]  slot_grant;
  logic [7:0]  map_read_index [2];
  logic [1:0]  decision_credit;
  logic [4:0]  recall_free;
  logic        init_done;

  // LOOKUP BUSES
  logic [1:0]            lookup_valid;
  logic [3:0]            lookup_bank [2];
  logic [ADDR_WIDTH-1:0] lookup_addr [2];
  logic [4:0]            lookup_core [2];
  logic [3:0]            lookup_opcode [2];
  logic [1:0]            lookup_allocates;
  logic [1:0]            lookup_unique;
  logic [4:0]            lookup_global_slice [2];
  logic [2:0]            lookup_start [2];
  logic [1:0]            lookup_flat;
  logic [3:0]            lookup_fallback [2];

  // MAP STAGE
  logic [31:0] map_word [1];
  logic [4:0]  route_slice [2];
  logic [2:0]  route_chgrp [2];
  logic [3:0]  route_snoop [2];
  logic [1:0]  update_valid;
  logic [3:0]  update_bank [2];
  logic [1:0]  update_unique;
  logic [1:0]  update_owner [2];
  logic [2:0]  update_fb [2];
  logic [1:0]  map_error;

  // JOIN STAGE
  logic [1:0]             join_valid;
  logic [DELAY_WIDTH-1:0] join_data [2];
  logic [ADDR_WIDTH-1:0]  join_addr [2];
  logic [4:0]             join_core [2];
  logic [3:0]             join_opcode [2];
  logic [4:0]             join_slice [2];
  logic [2:0]             join_chgrp [2];
  logic [3:0]             join_snoop [2];
  logic [3:0]             join_owners [2];
  logic [3:0]             decisions_queued [2];
  logic [8:0]             queue_valid [2];
  logic [9*LINE_WIDTH-1:0] queue_lines [2];
  logic [8:0]             queue_pop [2];
  logic [3:0]             queue_head [2];
  logic [1:0]             queue_out_valid;

  // MAINTENANCE BUS AND WALKER
  logic                    maint_valid;
  logic [2:0]              maint_kind;
  logic [3:0]              maint_bank;
  logic [7:0]              maint_set;
  logic [CODE_WIDTH-1:0]   maint_codeword;
  logic                    walk_active;
  logic                    walk_start;
  logic                    walk_mode;
  logic [3:0]              walk_clusters;
  logic                    pending_mode;
  logic [3:0]              pending_cluster;
  logic [SHADOW_BANKS-1:0] walker_want;
  logic [SHADOW_BANKS-1:0] walker_force;
  logic [SHADOW_BANKS-1:0] walker_grant;
  logic [7:0]              walker_set;
  logic [3:0]              sec_increment;
  logic [3:0]              ded_increment;

  // BANK RETURNS
  logic [2*SHADOW_BANKS-1:0]          bank_op_source;
  logic [SHADOW_BANKS-1:0]            bank_result_valid;
  logic [SHADOW_BANKS-1:0]            bank_result_port;
  logic [4*SHADOW_BANKS-1:0]          bank_result_snoop;
  logic [SHADOW_BANKS-1:0]            bank_push_valid;
  logic [LINE_WIDTH*SHADOW_BANKS-1:0] bank_push_line;
  logic [4*SHADOW_BANKS-1:0]          bank_push_owners;
  logic [2*SHADOW_BANKS-1:0]          bank_push_cause;
  logic [SHADOW_BANKS-1:0]            bank_sec;
  logic [SHADOW_BANKS-1:0]            bank_ded;
  logic [SHADOW_BANKS-1:0]            bank_diag_valid;
  logic [CODE_WIDTH*SHADOW_BANKS-1:0] bank_diag_word;

  // RESETS
  // The clk domain resets through the synchronizer, which asserts at once and
  // releases on clk. hresetn is already synchronous to hclk.
  snc_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_sync_n)
  );

  assign rst = ~rst_sync_n;

  // A second synchronizer drives only the handshake outputs, so they fall with
  // rst_n through a short path rather than through the reset tree.
  snc_reset_sync u_port_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (port_enable)
  );
  assign hclk_rst = ~hresetn;

  // UNIT CLOCK GATES
  snc_clock_gate u_cg_ingress0 (
    .clk         (clk),
    .enable      (ingress_enable[0]),
    .test_enable (scan_en),
    .gated_clk   (ingress_clk[0])
  );

  snc_clock_gate u_cg_ingress1 (
    .clk         (clk),
    .enable      (ingress_enable[1]),
    .test_enable (scan_en),
    .gated_clk   (ingress_clk[1])
  );

  snc_clock_gate u_cg_egress0 (
    .clk         (clk),
    .enable      (egress_enable[0]),
    .test_enable (scan_en),
    .gated_clk   (egress_clk[0])
  );

  snc_clock_gate u_cg_egress1 (
    .clk         (clk),
    .enable      (egress_enable[1]),
    .test_enable (scan_en),
    .gated_clk   (egress_clk[1])
  );

  snc_clock_gate u_cg_sched (
    .clk         (clk),
    .enable      (sched_enable),
    .test_enable (scan_en),
    .gated_clk   (sched_clk)
  );

  snc_clock_gate u_cg_recall (
    .clk         (clk),
    .enable      (recall_enable),
    .test_enable (scan_en),
    .gated_clk   (recall_clk)
  );

  snc_clock_gate u_cg_monitor (
    .clk         (clk),
    .enable      (monitor_enable),
    .test_enable (scan_en),
    .gated_clk   (monitor_clk)
  );

  snc_clock_gate u_cg_config (
    .clk         (clk),
    .enable      (config_enable),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  snc_clock_gate u_cg_bridge (
    .clk         (clk),
    .enable      (bridge_enable),
    .test_enable (scan_en),
    .gated_clk   (bridge_clk)
  );

  snc_clock_gate u_cg_ahb (
    .clk         (hclk),
    .enable      (ahb_enable),
    .test_enable (scan_en),
    .gated_clk   (ahb_clk)
  );

  // REQUEST PATH OF EACH PORT
  snc_ingress #(.SHADOW_BANKS(SHADOW_BANKS)) u_ingress0 (
    .clk                 (clk),
    .gated_clk           (ingress_clk[0]),
    .rst                 (rst),
    .port_enable         (port_enable),
    .req_valid           (req0_valid),
    .req_ready           (req0_ready),
    .req_addr            (req0_addr),
    .req_core            (req0_core),
    .req_opcode          (req0_opcode),
    .cfg_enable          (cfg_enable),
    .init_done           (init_done),
    .cfg_mode            (cfg_mode),
    .cfg_granule         (cfg_granule),
    .cfg_alloc_mask      (cfg_alloc_mask),
    .cfg_unique_mask     (cfg_unique_mask),
    .fallback            (fallback),
    .slot_request        (slot_request[0]),
    .slot_request_next   (slot_request_next[0]),
    .slot_bank           (slot_bank[0]),
    .slot_allocates      (slot_allocates[0]),
    .slot_grant          (slot_grant[0]),
    .map_index           (map_read_index[0]),
    .lookup_valid        (lookup_valid[0]),
    .lookup_bank         (lookup_bank[0]),
    .lookup_addr         (lookup_addr[0]),
    .lookup_core         (lookup_core[0]),
    .lookup_opcode       (lookup_opcode[0]),
    .lookup_allocates    (lookup_allocates[0]),
    .lookup_unique       (lookup_unique[0]),
    .lookup_global_slice (lookup_global_slice[0]),
    .lookup_start        (lookup_start[0]),
    .lookup_flat         (lookup_flat[0]),
    .lookup_fallback     (lookup_fallback[0]),
    .clock_enable        (ingress_enable[0])
  );

  snc_ingress #(.SHADOW_BANKS(SHADOW_BANKS)) u_ingress1 (
    .clk                 (clk),
    .gated_clk           (ingress_clk[1]),
    .rst                 (rst),
    .port_enable         (port_enable),
    .req_valid           (req1_valid),
    .req_ready           (req1_ready),
    .req_addr            (req1_addr),
    .req_core            (req1_core),
    .req_opcode          (req1_opcode),
    .cfg_enable          (cfg_enable),
    .init_done           (init_done),
    .cfg_mode            (cfg_mode),
    .cfg_granule         (cfg_granule),
    .cfg_alloc_mask      (cfg_alloc_mask),
    .cfg_unique_mask     (cfg_unique_mask),
    .fallback            (fallback),
    .slot_request        (slot_request[1]),
    .slot_request_next   (slot_request_next[1]),
    .slot_bank           (slot_bank[1]),
    .slot_allocates      (slot_allocates[1]),
    .slot_grant          (slot_grant[1]),
    .map_index           (map_read_index[1]),
    .lookup_valid        (lookup_valid[1]),
    .lookup_bank         (lookup_bank[1]),
    .lookup_addr         (lookup_addr[1]),
    .lookup_core         (lookup_core[1]),
    .lookup_opcode       (lookup_opcode[1]),
    .lookup_allocates    (lookup_allocates[1]),
    .lookup_unique       (lookup_unique[1]),
    .lookup_global_slice (lookup_global_slice[1]),
    .lookup_start        (lookup_start[1]),
    .lookup_flat         (lookup_flat[1]),
    .lookup_fallback     (lookup_fallback[1]),
    .clock_enable        (ingress_enable[1])
  );

  snc_map_unit u_map0 (
    .clk                 (clk),
    .gated_clk           (ingress_clk[0]),
    .rst                 (rst),
    .scan_en             (scan_en),
    .read_enable         (slot_grant[0]),
    .read_index          (map_read_index[0]),
    .access_slot         (map_slot),
    .access_write        (map_write),
    .access_index        (map_index),
    .access_wdata        (map_wdata[13:0]),
    .cfg_parity_flip     (cfg_parity_flip),
    .entry_word          (map_word[0]),
    .cfg_cluster_slices  (cfg_cluster_slices),
    .lookup_valid        (lookup_valid[0]),
    .lookup_bank         (lookup_bank[0]),
    .lookup_cluster      (lookup_core[0][4:3]),
    .lookup_allocates    (lookup_allocates[0]),
    .lookup_unique       (lookup_unique[0]),
    .lookup_global_slice (lookup_global_slice[0]),
    .lookup_start        (lookup_start[0]),
    .lookup_flat         (lookup_flat[0]),
    .lookup_fallback     (lookup_fallback[0]),
    .route_slice         (route_slice[0]),
    .route_chgrp         (route_chgrp[0]),
    .route_snoop         (route_snoop[0]),
    .update_valid        (update_valid[0]),
    .update_bank         (update_bank[0]),
    .update_unique       (update_unique[0]),
    .update_owner        (update_owner[0]),
    .update_fb           (update_fb[0]),
    .map_error           (map_error[0])
  );

  snc_map_unit u_map1 (
    .clk                 (clk),
    .gated_clk           (ingress_clk[1]),
    .rst                 (rst),
    .scan_en             (scan_en),
    .read_enable         (slot_grant[1]),
    .read_index          (map_read_index[1]),
    .access_slot         (map_slot),
    .access_write        (map_write),
    .access_index        (map_index),
    .access_wdata        (map_wdata[13:0]),
    .cfg_parity_flip     (cfg_parity_flip),
    /* verilator lint_off PINCONNECTEMPTY */
    .entry_word          (),                       // window reads come from copy 0
    /* verilator lint_on PINCONNECTEMPTY */
    .cfg_cluster_slices  (cfg_cluster_slices),
    .lookup_valid        (lookup_valid[1]),
    .lookup_bank         (lookup_bank[1]),
    .lookup_cluster      (lookup_core[1][4:3]),
    .lookup_allocates    (lookup_allocates[1]),
    .lookup_unique       (lookup_unique[1]),
    .lookup_global_slice (lookup_global_slice[1]),
    .lookup_start        (lookup_start[1]),
    .lookup_flat         (lookup_flat[1]),
    .lookup_fallback     (lookup_fallback[1]),
    .route_slice         (route_slice[1]),
    .route_chgrp         (route_chgrp[1]),
    .route_snoop         (route_snoop[1]),
    .update_valid        (update_valid[1]),
    .update_bank         (update_bank[1]),
    .update_unique       (update_unique[1]),
    .update_owner        (update_owner[1]),
    .update_fb           (update_fb[1]),
    .map_error           (map_error[1])
  );

  snc_delay_line #(.WIDTH(DELAY_WIDTH), .DEPTH(5)) u_delay0 (
    .clk       (egress_clk[0]),
    .rst       (rst),
    .in_valid  (lookup_valid[0]),
    .in_data   ({lookup_addr[0], lookup_core[0], lookup_opcode[0], route_slice[0], route_chgrp[0], route_snoop[0]}),
    .out_valid (join_valid[0]),
    .out_data  (join_data[0])
  );

  snc_delay_line #(.WIDTH(DELAY_WIDTH), .DEPTH(5)) u_delay1 (
    .clk       (egress_clk[1]),
    .rst       (rst),
    .in_valid  (lookup_valid[1]),
    .in_data   ({lookup_addr[1], lookup_core[1], lookup_opcode[1], route_slice[1], route_chgrp[1], route_snoop[1]}),
    .out_valid (join_valid[1]),
    .out_data  (join_data[1])
  );

  for (genvar p = 0; p < 2; p++) begin : g_join
    assign {join_addr[p], join_core[p], join_opcode[p], join_slice[p], join_chgrp[p], join_snoop[p]} = join_data[p];
  end

  snc_egress #(.SHADOW_BANKS(SHADOW_BANKS), .PORT(1'b0)) u_egress0 (
    .clk               (clk),
    .gated_clk         (egress_clk[0]),
    .rst               (rst),
    .port_enable       (port_enable),
    .slot_grant        (slot_grant[0]),
    .credit_available  (decision_credit[0]),
    .join_valid        (join_valid[0]),
    .join_addr         (join_addr[0]),
    .join_core         (join_core[0]),
    .join_opcode       (join_opcode[0]),
    .join_slice        (join_slice[0]),
    .join_chgrp        (join_chgrp[0]),
    .join_snoop        (join_snoop[0]),
    .recall_owners     (join_owners[0]),
    .bank_result_valid (bank_result_valid),
    .bank_result_port  (bank_result_port),
    .bank_result_snoop (bank_result_snoop),
    .dec_valid         (dec0_valid),
    .dec_ready         (dec0_ready),
    .dec_slice         (dec0_slice),
    .dec_chgrp         (dec0_chgrp),
    .dec_snoop         (dec0_snoop),
    .dec_addr          (dec0_addr),
    .dec_core          (dec0_core),
    .dec_opcode        (dec0_opcode),
    .decision_fire     (decision_fire[0]),
    .decision_fire_q   (decision_fire_q[0]),
    .decision_slice    (decision_slice[0]),
    .queued_next       (decisions_queued[0]),
    .queue_valid       (queue_valid[0]),
    .queue_lines       (queue_lines[0]),
    .queue_pop         (queue_pop[0]),
    .queue_head        (queue_head[0]),
    .queue_out_valid   (queue_out_valid[0]),
    .other_valid       (queue_valid[1]),
    .other_lines       (queue_lines[1]),
    .other_pop         (queue_pop[1]),
    .other_out_valid   (queue_out_valid[1]),
    .other_out_line    (dec1_addr[ADDR_WIDTH-1:6]),
    .other_fire        (decision_fire[1]),
    .clock_enable      (egress_enable[0])
  );

  snc_egress #(.SHADOW_BANKS(SHADOW_BANKS), .PORT(1'b1)) u_egress1 (
    .clk               (clk),
    .gated_clk         (egress_clk[1]),
    .rst               (rst),
    .port_enable       (port_enable),
    .slot_grant        (slot_grant[1]),
    .credit_available  (decision_credit[1]),
    .join_valid        (join_valid[1]),
    .join_addr         (join_addr[1]),
    .join_core         (join_core[1]),
    .join_opcode       (join_opcode[1]),
    .join_slice        (join_slice[1]),
    .join_chgrp        (join_chgrp[1]),
    .join_snoop        (join_snoop[1]),
    .recall_owners     (join_owners[1]),
    .bank_result_valid (bank_result_valid),
    .bank_result_port  (bank_result_port),
    .bank_result_snoop (bank_result_snoop),
    .dec_valid         (dec1_valid),
    .dec_ready         (dec1_ready),
    .dec_slice         (dec1_slice),
    .dec_chgrp         (dec1_chgrp),
    .dec_snoop         (dec1_snoop),
    .dec_addr          (dec1_addr),
    .dec_core          (dec1_core),
    .dec_opcode        (dec1_opcode),
    .decision_fire     (decision_fire[1]),
    .decision_fire_q   (decision_fire_q[1]),
    .decision_slice    (decision_slice[1]),
    .queued_next       (decisions_queued[1]),
    .queue_valid       (queue_valid[1]),
    .queue_lines       (queue_lines[1]),
    .queue_pop         (queue_pop[1]),
    .queue_head        (queue_head[1]),
    .queue_out_valid   (queue_out_valid[1]),
    .other_valid       (queue_valid[0]),
    .other_lines       (queue_lines[0]),
    .other_pop         (queue_pop[0]),
    .other_out_valid   (queue_out_valid[0]),
    .other_out_line    (dec0_addr[ADDR_WIDTH-1:6]),
    .other_fire        (decision_fire[0]),
    .clock_enable      (egress_enable[1])
  );

  // BANK SCHEDULER
  snc_sched #(.SHADOW_BANKS(SHADOW_BANKS)) u_sched (
    .clk               (clk),
    .gated_clk         (sched_clk),
    .rst               (rst),
    .slot_request      (slot_request),
    .slot_request_next (slot_request_next),
    .slot_bank0        (slot_bank[0]),
    .slot_bank1        (slot_bank[1]),
    .slot_allocates    (slot_allocates),
    .decision_credit   (decision_credit),
    .recall_free       (recall_free),
    .slot_grant        (slot_grant),
    .update_valid      (update_valid),
    .update_bank0      (update_bank[0]),
    .update_bank1      (update_bank[1]),
    .walk_active       (walk_active),
    .walk_start        (walk_start),
    .walker_want       (walker_want),
    .walker_force      (walker_force),
    .walker_set        (walker_set),
    .walker_grant      (walker_grant),
    .map_request       (map_request),
    .map_slot          (map_slot),
    .map_done          (map_done),
    .diag_request      (diag_request),
    .diag_write        (diag_write),
    .diag_bank         (diag_bank),
    .diag_set          (diag_set),
    .diag_wdata        (diag_wdata),
    .diag_flip         (diag_flip),
    .diag_done         (diag_done),
    .diag_rdata        (diag_rdata),
    .bank_diag_valid   (bank_diag_valid),
    .bank_diag_word    (bank_diag_word),
    .maint_valid       (maint_valid),
    .maint_kind        (maint_kind),
    .maint_bank        (maint_bank),
    .maint_set         (maint_set),
    .maint_codeword    (maint_codeword),
    .init_done         (init_done),
    .bank_clock_enable (bank_enable),
    .clock_enable      (sched_enable)
  );

  // SHADOW BANKS
  for (genvar i = 0; i < SHADOW_BANKS; i++) begin : g_bank
    logic bank_clk;

    snc_clock_gate u_cg_bank (
      .clk         (clk),
      .enable      (bank_enable[i]),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    snc_shadow_bank #(.BANK(i)) u_bank (
      .clk            (bank_clk),
      .rst            (rst),
      .scan_en        (scan_en),
      .lookup0_valid  (lookup_valid[0]),
      .lookup0_bank   (lookup_bank[0]),
      .lookup0_line   (lookup_addr[0][ADDR_WIDTH-1:6]),
      .lookup1_valid  (lookup_valid[1]),
      .lookup1_bank   (lookup_bank[1]),
      .lookup1_line   (lookup_addr[1][ADDR_WIDTH-1:6]),
      .update0_valid  (update_valid[0]),
      .update0_unique (update_unique[0]),
      .update0_owner  (update_owner[0]),
      .update0_fb     (update_fb[0]),
      .update1_valid  (update_valid[1]),
      .update1_unique (update_unique[1]),
      .update1_owner  (update_owner[1]),
      .update1_fb     (update_fb[1]),
      .maint_valid    (maint_valid),
      .maint_kind     (maint_kind),
      .maint_bank     (maint_bank),
      .maint_set      (maint_set),
      .maint_codeword (maint_codeword),
      .walk_mode      (walk_mode),
      .walk_clusters  (walk_clusters),
      .op_source      (bank_op_source[2*i +: 2]),
      .result_valid   (bank_result_valid[i]),
      .result_snoop   (bank_result_snoop[4*i +: 4]),
      .push_valid     (bank_push_valid[i]),
      .push_line      (bank_push_line[LINE_WIDTH*i +: LINE_WIDTH]),
      .push_owners    (bank_push_owners[4*i +: 4]),
      .push_cause     (bank_push_cause[2*i +: 2]),
      .sec_event      (bank_sec[i]),
      .ded_event      (bank_ded[i]),
      .diag_valid     (bank_diag_valid[i]),
      .diag_word      (bank_diag_word[CODE_WIDTH*i +: CODE_WIDTH])
    );

    assign bank_result_port[i] = bank_op_source[2*i];
  end

  // RECALL ENGINE
  snc_recall #(.SHADOW_BANKS(SHADOW_BANKS)) u_recall (
    .clk               (clk),
    .gated_clk         (recall_clk),
    .rst               (rst),
    .port_enable       (port_enable),
    .init_done         (init_done),
    .mode_trigger      (mode_trigger),
    .cluster_trigger   (cluster_trigger),
    .walk_active       (walk_active),
    .walk_start        (walk_start),
    .pending_mode      (pending_mode),
    .pending_cluster   (pending_cluster),
    .walker_want       (walker_want),
    .walker_force      (walker_force),
    .walker_set        (walker_set),
    .walker_grant      (walker_grant),
    .walk_mode         (walk_mode),
    .walk_clusters     (walk_clusters),
    .slot_grant        (slot_grant),
    .slot_allocates    (slot_allocates),
    .recall_free       (recall_free),
    .bank_op_source    (bank_op_source),
    .bank_push_valid   (bank_push_valid),
    .bank_push_line    (bank_push_line),
    .bank_push_owners  (bank_push_owners),
    .bank_push_cause   (bank_push_cause),
    .bank_sec          (bank_sec),
    .bank_ded          (bank_ded),
    .sec_increment     (sec_increment),
    .ded_increment     (ded_increment),
    .decision_fire     (decision_fire_q),
    .decisions_queued0 (decisions_queued[0]),
    .decisions_queued1 (decisions_queued[1]),
    .decision_valid0     (queue_valid[0]),
    .decision_lines0     (queue_lines[0]),
    .decision_head0      (queue_head[0]),
    .decision_out_valid0 (queue_out_valid[0]),
    .decision_out_line0  (dec0_addr[ADDR_WIDTH-1:6]),
    .decision_valid1     (queue_valid[1]),
    .decision_lines1     (queue_lines[1]),
    .decision_head1      (queue_head[1]),
    .decision_out_valid1 (queue_out_valid[1]),
    .decision_out_line1  (dec1_addr[ADDR_WIDTH-1:6]),
    .join_line0        (join_addr[0][ADDR_WIDTH-1:6]),
    .join_line1        (join_addr[1][ADDR_WIDTH-1:6]),
    .join_owners0      (join_owners[0]),
    .join_owners1      (join_owners[1]),
    .rcl_valid         (rcl_valid),
    .rcl_ready         (rcl_ready),
    .rcl_addr          (rcl_addr),
    .rcl_owners        (rcl_owners),
    .rcl_cause         (rcl_cause),
    .clock_enable      (recall_enable)
  );

  // IMBALANCE MONITOR
  snc_monitor u_monitor (
    .clk             (clk),
    .gated_clk       (monitor_clk),
    .rst             (rst),
    .crd_valid       (crd_valid),
    .decision_fire   (decision_fire),
    .decision_slice0 (decision_slice[0]),
    .decision_slice1 (decision_slice[1]),
    .threshold       (threshold),
    .fallback        (fallback),
    .cluster_trigger (cluster_trigger),
    .dwell_running   (dwell_running),
    .occupancy       (occupancy),
    .cluster_sum     (cluster_sum),
    .clock_enable    (monitor_enable)
  );

  // CONFIGURATION
  snc_config #(.SHADOW_BANKS(SHADOW_BANKS)) u_cfg (
    .clk                 (clk),
    .gated_clk           (config_clk),
    .rst                 (rst),
    .request             (cfg_request),
    .request_addr        (cfg_addr),
    .request_write       (cfg_write),
    .request_wdata       (cfg_wdata),
    .response            (cfg_response),
    .response_error      (cfg_error),
    .response_rdata      (cfg_rdata),
    .cfg_enable          (cfg_enable),
    .cfg_mode            (cfg_mode),
    .cfg_granule         (cfg_granule),
    .cfg_parity_flip     (cfg_parity_flip),
    .cfg_alloc_mask      (cfg_alloc_mask),
    .cfg_unique_mask     (cfg_unique_mask),
    .cfg_cluster_slices  (cfg_cluster_slices),
    .threshold           (threshold),
    .mode_trigger        (mode_trigger),
    .map_request         (map_request),
    .map_write           (map_write),
    .map_index           (map_index),
    .map_wdata           (map_wdata),
    .map_done            (map_done),
    .map_rdata           (map_word[0]),
    .diag_request        (diag_request),
    .diag_write          (diag_write),
    .diag_bank           (diag_bank),
    .diag_set            (diag_set),
    .diag_wdata          (diag_wdata),
    .diag_flip           (diag_flip),
    .diag_done           (diag_done),
    .diag_rdata          (diag_rdata),
    .init_done           (init_done),
    .walk_active         (walk_active),
    .pending_mode        (pending_mode),
    .pending_cluster     (pending_cluster),
    .sec_increment       (sec_increment),
    .ded_increment       (ded_increment),
    .map_error_increment (map_error),
    .fallback            (fallback),
    .dwell_running       (dwell_running),
    .occupancy           (occupancy),
    .cluster_sum         (cluster_sum),
    .clock_enable        (config_enable)
  );

  // AHB-LITE SLAVE AND BRIDGE
  snc_ahb_slave u_ahb (
    .hclk           (hclk),
    .gated_hclk     (ahb_clk),
    .rst            (hclk_rst),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .hwdata         (hwdata),
    .hready         (hready),
    .hreadyout      (hreadyout),
    .hresp          (hresp),
    .hrdata         (hrdata),
    .request        (ahb_request),
    .request_addr   (ahb_request_addr),
    .request_write  (ahb_request_write),
    .request_wdata  (ahb_request_wdata),
    .response       (ahb_response),
    .response_error (ahb_response_error),
    .response_rdata (ahb_response_rdata),
    .clock_enable   (ahb_enable)
  );

  snc_bridge u_bridge (
    .hclk           (hclk),
    .gated_hclk     (ahb_clk),
    .hclk_rst       (hclk_rst),
    .request        (ahb_request),
    .request_addr   (ahb_request_addr),
    .request_write  (ahb_request_write),
    .request_wdata  (ahb_request_wdata),
    .response       (ahb_response),
    .response_error (ahb_response_error),
    .response_rdata (ahb_response_rdata),
    .clk            (clk),
    .gated_clk      (bridge_clk),
    .clk_rst        (rst),
    .cfg_request    (cfg_request),
    .cfg_addr       (cfg_addr),
    .cfg_write      (cfg_write),
    .cfg_wdata      (cfg_wdata),
    .cfg_response   (cfg_response),
    .cfg_error      (cfg_error),
    .cfg_rdata      (cfg_rdata),
    .clock_enable   (bridge_enable)
  );

  // SCAN
  assign scan_out = '0;

endmodule
