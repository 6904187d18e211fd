// Affinity map copy of one port and the routing decision of the map stage.
module snc_map_unit
  import snc_pkg::*;
(
  input  logic                  clk,
  input  logic                  gated_clk,
  input  logic                  rst,
  input  logic                  scan_en,

  input  logic                  read_enable,
  input  logic [7:0]            read_index,

  input  logic                  access_slot,
  input  logic                  access_write,
  input  logic [7:0]            access_index,
  input  logic [13:0]           access_wdata,
  input  logic                  cfg_parity_flip,
  output logic [31:0]           entry_word,

  input  logic [31:0]           cfg_cluster_slices,

  input  logic                  lookup_valid,
  input  logic [3:0]            lookup_bank,
  input  logic [1:0]            lookup_cluster,
  input  logic                  lookup_allocates,
  input  logic                  lookup_unique,
  input  logic [4:0]            lookup_global_slice,
  input  logic [2:0]            lookup_start,
  input  logic                  lookup_flat,
  input  logic [3:0]            lookup_fallback,

  output logic [4:0]            route_slice,
  output logic [2:0]            route_chgrp,
  output logic [3:0]            route_snoop,

  output logic                  update_valid,
  output logic [3:0]            update_bank,
  output logic                  update_unique,
  output logic [1:0]            update_owner,
  output logic [2:0]            update_fb,
  output logic                  map_error
);

  logic        sram_ce;
  logic        sram_we;
  logic [7:0]  sram_addr;
  logic [31:0] sram_wdata;
  logic        write_parity;

  logic [1:0]  home;
  logic [2:0]  entry_chgrp;
  logic [7:0]  entry_slices;
  logic        parity_ok;
  logic        usable;
  logic        flat;
  logic        diverted;
  logic [7:0]  cluster_mask;
  logic [7:0]  offered;
  logic [7:0]  candidates;
  logic [7:0]  upper;
  logic [7:0]  pick_from;
  logic [2:0]  pick;
  logic        found;
  logic        global_route;
  logic        outside;
  logic        update;

  // MAP SRAM
  // Map accesses get a cycle in which both ports are held, so the two
  // sources never meet.
  assign write_parity = (^access_wdata) ^ cfg_parity_flip;
  assign sram_ce = read_enable | access_slot;
  assign sram_we = access_slot & access_write;
  assign sram_addr = access_slot ? access_index : read_index;
  assign sram_wdata = {17'd0, write_parity, access_wdata};

  snc_sram_256x32 u_sram (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .ce      (sram_ce),
    .we      (sram_we),
    .addr    (sram_addr),
    .wdata   (sram_wdata),
    .rdata   (entry_word)
  );

  // ENTRY DECODE
  assign home = entry_word[1:0];
  assign entry_chgrp = entry_word[4:2];
  assign entry_slices = entry_word[12:5];
  assign parity_ok = ~(^entry_word[14:0]);
  assign usable = entry_word[13] & parity_ok;
  assign flat = lookup_flat | ~usable;
  assign diverted = ~flat & lookup_allocates & lookup_fallback[home];

  // CLUSTER HASH
  always_comb begin
    case (home)
      2'd0:    cluster_mask = cfg_cluster_slices[7:0];
      2'd1:    cluster_mask = cfg_cluster_slices[15:8];
      2'd2:    cluster_mask = cfg_cluster_slices[23:16];
      default: cluster_mask = cfg_cluster_slices[31:24];
    endcase
  end
  assign offered = entry_slices & cluster_mask;
  assign candidates = (|offered) ? offered : cluster_mask;
  assign found = |cluster_mask;
  assign upper = candidates & (8'hff << lookup_start);
  assign pick_from = (|upper) ? upper : candidates;

  always_comb begin
    pick = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (pick_from[i]) begin
        pick = 3'(i);
      end
    end
  end

  // ROUTE
  assign global_route = flat | diverted | ~found;
  assign route_slice = global_route ? lookup_global_slice : {home, pick};
  assign route_chgrp = flat ? lookup_start : entry_chgrp;
  assign route_snoop = diverted ? (4'b0001 << home) : 4'b0000;

  // TRACKING
  // Both routings are checked, so a line stays tracked across a mode switch
  // that would move it out of the requester's cluster.
  assign outside = (lookup_global_slice[4:3] != lookup_cluster)
                 | (usable & found & (home != lookup_cluster));
  assign update = lookup_allocates & (diverted | outside);

  // UPDATE FIELDS
  // Registered here and sent to the bank one cycle behind the lookup.
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      update_valid <= 1'b0;
      map_error <= 1'b0;
    end else begin
      update_valid <= lookup_valid & update;
      map_error <= lookup_valid & ~lookup_flat & ~parity_ok;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (lookup_valid) begin
      update_bank <= lookup_bank;
      update_unique <= lookup_unique;
      update_owner <= lookup_cluster;
      update_fb <= {diverted, diverted ? home : 2'b00};
    end
  end

endmodule
