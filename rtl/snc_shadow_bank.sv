// Shadow bank: SRAM, SEC-DED decode and encode, tag compare, forwarding and merge.
module snc_shadow_bank
  import snc_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  input  logic                   lookup0_valid,
  input  logic [3:0]             lookup0_bank,
  input  logic [LINE_WIDTH-1:0]  lookup0_line,
  input  logic                   lookup1_valid,
  input  logic [3:0]             lookup1_bank,
  input  logic [LINE_WIDTH-1:0]  lookup1_line,

  input  logic                   update0_valid,
  input  logic                   update0_unique,
  input  logic [1:0]             update0_owner,
  input  logic [2:0]             update0_fb,
  input  logic                   update1_valid,
  input  logic                   update1_unique,
  input  logic [1:0]             update1_owner,
  input  logic [2:0]             update1_fb,

  input  logic                   maint_valid,
  input  logic [2:0]             maint_kind,
  input  logic [3:0]             maint_bank,
  input  logic [7:0]             maint_set,
  input  logic [CODE_WIDTH-1:0]  maint_codeword,
  input  logic                   walk_mode,
  input  logic [3:0]             walk_clusters,

  output logic [1:0]             op_source,
  output logic                   result_valid,
  output logic [3:0]             result_snoop,
  output logic                   push_valid,
  output logic [LINE_WIDTH-1:0]  push_line,
  output logic [3:0]             push_owners,
  output logic [1:0]             push_cause,
  output logic                   sec_event,
  output logic                   ded_event,
  output logic                   diag_valid,
  output logic [CODE_WIDTH-1:0]  diag_word
);

  localparam logic [ENTRY_WIDTH-1:0] LOST_ONLY = ENTRY_WIDTH'(1) << LOST_BIT;

  // READ STAGE
  logic                   take0;
  logic                   take1;
  logic                   take_maint;
  logic                   s1_valid;
  logic [2:0]             s1_kind;
  logic [SET_WIDTH-1:0]   s1_set;
  logic [TAG_WIDTH-1:0]   s1_tag;
  logic                   s1_read;

  // DECODE STAGE
  logic                   s2_valid;
  logic [2:0]             s2_kind;
  logic [SET_WIDTH-1:0]   s2_set;
  logic [TAG_WIDTH-1:0]   s2_tag;
  logic                   s2_update;
  logic                   s2_unique;
  logic [1:0]             s2_owner;
  logic [2:0]             s2_fb;
  logic [ENTRY_WIDTH-1:0] corrected;
  logic                   single_error;
  logic                   double_error;

  // MERGE STAGE
  logic                   s3_valid;
  logic [2:0]             s3_kind;
  logic [SET_WIDTH-1:0]   s3_set;
  logic [TAG_WIDTH-1:0]   s3_tag;
  logic                   s3_update;
  logic                   s3_unique;
  logic [1:0]             s3_owner;
  logic [2:0]             s3_fb;
  logic [ENTRY_WIDTH-1:0] s3_data;
  logic [6:0]             s3_check;
  logic                   s3_single;
  logic                   s3_double;
  logic                   s3_forward_write;
  logic                   s3_forward_last;

  // WRITE STAGE AND LAST WRITTEN ENTRY
  logic                   s4_valid;
  logic                   s4_forward;
  logic                   s4_write;
  logic [SET_WIDTH-1:0]   s4_set;
  logic [ENTRY_WIDTH-1:0] s4_entry;
  logic [6:0]             s4_check;
  logic                   s4_port;
  logic                   s4_push;
  logic                   s4_sec;
  logic                   s4_ded;
  logic                   s4_diag;
  logic [ENTRY_WIDTH-1:0] s5_entry;

  // SRAM
  logic                   write_back;
  logic                   sram_ce;
  logic                   sram_we;
  logic [SET_WIDTH-1:0]   sram_addr;
  logic [CODE_WIDTH-1:0]  sram_wdata;
  logic [CODE_WIDTH-1:0]  sram_rdata;

  // MERGE
  logic                   s3_port;
  logic                   s3_walk;
  logic                   forward_write;
  logic                   forward_last;
  logic                   forwarded;
  logic                   unreadable;
  logic [ENTRY_WIDTH-1:0] view;
  logic [TAG_WIDTH-1:0]   view_tag;
  logic [3:0]             view_owners;
  logic [2:0]             view_fb;
  logic                   view_lost;
  logic                   view_valid;
  logic                   hit;
  logic [3:0]             owner_bit;
  logic [3:0]             merged_owners;
  logic [2:0]             merged_fb;
  logic [ENTRY_WIDTH-1:0] updated;
  logic [ENTRY_WIDTH-1:0] cleared;
  logic                   walk_match;
  logic [ENTRY_WIDTH-1:0] next_entry;
  logic                   unchanged;
  logic                   next_write;
  logic                   next_push;
  logic [CODE_WIDTH-1:0]  encoded;

  // READ STAGE
  assign take0 = lookup0_valid & (lookup0_bank == 4'(BANK));
  assign take1 = lookup1_valid & (lookup1_bank == 4'(BANK));
  assign take_maint = maint_valid & ((maint_kind == KIND_INIT) | (maint_bank == 4'(BANK)));

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= take0 | take1 | take_maint;
    end
  end

  always_ff @(posedge clk) begin
    if (take0) begin
      s1_kind <= KIND_PORT0;
      s1_set <= lookup0_line[SET_WIDTH-1:0];
      s1_tag <= lookup0_line[LINE_WIDTH-1:SET_WIDTH];
    end else if (take1) begin
      s1_kind <= KIND_PORT1;
      s1_set <= lookup1_line[SET_WIDTH-1:0];
      s1_tag <= lookup1_line[LINE_WIDTH-1:SET_WIDTH];
    end else if (take_maint) begin
      s1_kind <= maint_kind;
      s1_set <= maint_set;
    end
  end

  // The merged entry is encoded in the write stage, on its way to the SRAM.
  snc_secded_encode u_encode (
    .data     (s4_entry),
    .codeword (encoded)
  );

  // SRAM ACCESS
  // The scheduler never grants a read slot on the edge of a reserved write, so
  // the write-back and the operation in the read stage never meet.
  assign s1_read = s1_kind <= KIND_DIAG_READ;
  assign write_back = s4_valid & s4_write;
  assign sram_ce = s1_valid | write_back;
  assign sram_we = write_back | (s1_valid & ~s1_read);
  assign sram_addr = write_back ? s4_set : s1_set;
  assign sram_wdata = write_back ? encoded : ((s1_kind == KIND_INIT) ? '0 : maint_codeword);

  snc_sram_256x64 u_sram (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .ce      (sram_ce),
    .we      (sram_we),
    .addr    (sram_addr),
    .wdata   (sram_wdata),
    .rdata   (sram_rdata)
  );

  // DECODE STAGE
  // Update fields follow the lookup one cycle behind, on the bus of its port.
  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid & s1_read;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_valid & s1_read) begin
      s2_kind <= s1_kind;
      s2_set <= s1_set;
      s2_tag <= s1_tag;
      s2_update <= (s1_kind == KIND_PORT0) ? update0_valid : (s1_kind == KIND_PORT1) & update1_valid;
      s2_unique <= (s1_kind == KIND_PORT1) ? update1_unique : update0_unique;
      s2_owner <= (s1_kind == KIND_PORT1) ? update1_owner : update0_owner;
      s2_fb <= (s1_kind == KIND_PORT1) ? update1_fb : update0_fb;
    end
  end

  snc_secded_decode u_decode (
    .codeword     (sram_rdata),
    .data         (corrected),
    .single_error (single_error),
    .double_error (double_error)
  );

  // A diagnostic read keeps the raw word.
  always_ff @(posedge clk) begin
    if (rst) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_valid) begin
      s3_kind <= s2_kind;
      s3_set <= s2_set;
      s3_tag <= s2_tag;
      s3_update <= s2_update;
      s3_unique <= s2_unique;
      s3_owner <= s2_owner;
      s3_fb <= s2_fb;
      s3_data <= (s2_kind == KIND_DIAG_READ) ? sram_rdata[ENTRY_WIDTH-1:0] : corrected;
      s3_single <= single_error;
      s3_double <= double_error;
      s3_forward_write <= s3_valid & ((s3_kind == KIND_PORT0) | (s3_kind == KIND_PORT1) | (s3_kind == KIND_WALK))
                        & (s3_set == s2_set);
      s3_forward_last <= s4_valid & s4_forward & (s4_set == s2_set);
    end
  end

  // Check bits of the raw word, kept for a diagnostic read only
  always_ff @(posedge clk) begin
    if (s2_valid && s2_kind == KIND_DIAG_READ) begin
      s3_check <= sram_rdata[CODE_WIDTH-1:ENTRY_WIDTH];
    end
  end

  // FORWARDING
  // An operation whose read slot was one or two cycles earlier has not reached
  // the SRAM yet, so its entry is taken from the write stage or from the entry
  // written on the last edge. The set compares are made a cycle early, against
  // the operations then in the merge and write stages. A forwarded lookup
  // counts no error.
  assign s3_port = (s3_kind == KIND_PORT0) | (s3_kind == KIND_PORT1);
  assign s3_walk = s3_kind == KIND_WALK;
  assign forward_write = s3_forward_write;
  assign forward_last = s3_forward_last;
  assign forwarded = forward_write | forward_last;
  assign unreadable = ~forwarded & s3_double;

  // A word with a double error reads as an invalid entry with LOST set.
  always_comb begin
    if (forward_write) begin
      view = s4_entry;
    end else if (forward_last) begin
      view = s5_entry;
    end else if (s3_double) begin
      view = LOST_ONLY;
    end else begin
      view = s3_data;
    end
  end

  assign view_tag = view[TAG_WIDTH-1:0];
  assign view_owners = view[OWNERS_LSB +: 4];
  assign view_valid = view[STATE_LSB +: 2] != STATE_INVALID;
  assign view_fb = view[FB_LSB +: 3];
  assign view_lost = view[LOST_BIT];
  assign hit = view_valid & (view_tag == s3_tag);

  // MERGE
  assign owner_bit = 4'b0001 << s3_owner;
  assign merged_owners = (hit & ~s3_unique) ? (view_owners | owner_bit) : owner_bit;
  assign merged_fb = (hit & ~s3_fb[2]) ? view_fb : s3_fb;
  assign updated = {9'd0, view_lost, merged_fb, s3_unique ? STATE_UNIQUE : STATE_SHARED, merged_owners, s3_tag};
  assign cleared = {9'd0, view_lost, 47'd0};
  assign walk_match = view_valid & (walk_mode | (view_fb[2] & walk_clusters[view_fb[1:0]]));

  always_comb begin
    if (s3_kind == KIND_DIAG_READ) begin
      next_entry = s3_data;
    end else if (s3_port & s3_update) begin
      next_entry = updated;
    end else if (s3_walk & walk_match) begin
      next_entry = cleared;
    end else begin
      next_entry = view;
    end
  end

  // An entry that would not change is not written, except over a word with a
  // double error, which must be replaced. An update changes the entry unless
  // it hits and leaves owners, state, tag and spare bits as they are.
  assign unchanged = hit & (merged_owners == view_owners) & (merged_fb == view_fb)
                   & (view[STATE_LSB +: 2] == (s3_unique ? STATE_UNIQUE : STATE_SHARED))
                   & ~(|view[ENTRY_WIDTH-1:LOST_BIT+1]);
  assign next_write = (s3_walk & (walk_match | unreadable)) | (s3_port & s3_update & ~unchanged);
  assign next_push = (s3_port & s3_update & view_valid & ~hit) | (s3_walk & walk_match);

  // WRITE STAGE
  always_ff @(posedge clk) begin
    if (rst) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s3_valid) begin
      s4_forward <= s3_port | s3_walk;
      s4_write <= next_write;
      s4_set <= s3_set;
      s4_entry <= next_entry;
      op_source <= s3_kind[1:0];
      s4_port <= s3_port;
      s4_push <= next_push;
      s4_sec <= (s3_port | s3_walk) & ~forwarded & s3_single;
      s4_ded <= (s3_port | s3_walk) & ~forwarded & s3_double;
      s4_diag <= s3_kind == KIND_DIAG_READ;
    end
  end

  // Snoop result of a port lookup
  always_ff @(posedge clk) begin
    if (s3_valid & s3_port) begin
      result_snoop <= (hit ? view_owners : 4'd0) | {4{view_lost}};
    end
  end

  // Only updates and walker reads can push, so the recall fields load for them alone.
  always_ff @(posedge clk) begin
    if (s3_valid & ((s3_port & s3_update) | s3_walk)) begin
      push_line <= {view_tag, s3_set};
      push_owners <= view_owners;
      push_cause <= s3_walk ? (walk_mode ? CAUSE_MODE : CAUSE_FALLBACK) : CAUSE_DISPLACEMENT;
    end
  end

  always_ff @(posedge clk) begin
    if (s3_valid && s3_kind == KIND_DIAG_READ) begin
      s4_check <= s3_check;
    end
  end

  assign result_valid = s4_valid & s4_port;
  assign push_valid = s4_valid & s4_push;
  assign sec_event = s4_valid & s4_sec;
  assign ded_event = s4_valid & s4_ded;
  assign diag_valid = s4_valid & s4_diag;

  always_ff @(posedge clk) begin
    if (s4_valid & s4_forward) begin
      s5_entry <= s4_entry;
    end
  end

  // A diagnostic read leaves the raw word in the write-stage entry.
  assign diag_word = {s4_check, s4_entry};

endmodule
