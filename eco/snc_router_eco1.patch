--- a/rtl/snc_config.sv
+++ b/rtl/snc_config.sv
@@ -52,6 +52,9 @@
   input  logic [3:0]   sec_increment,
   input  logic [3:0]   ded_increment,
   input  logic [1:0]   map_error_increment,
+  input  logic [SHADOW_BANKS-1:0]   bank_sec,
+  input  logic [SHADOW_BANKS-1:0]   bank_ded,
+  input  logic [8*SHADOW_BANKS-1:0] bank_event_set,
   input  logic [3:0]   fallback,
   input  logic [3:0]   dwell_running,
   input  logic [255:0] occupancy,
@@ -70,6 +73,7 @@
   localparam logic [9:0] ADDR_SEC_COUNT      = 10'h00c;
   localparam logic [9:0] ADDR_DED_COUNT      = 10'h00d;
   localparam logic [9:0] ADDR_MAP_ERRORS     = 10'h00e;
+  localparam logic [9:0] ADDR_ERR_LOG        = 10'h00f;
   localparam logic [9:0] ADDR_DIAG_SEL       = 10'h010;
   localparam logic [9:0] ADDR_DIAG_CMD       = 10'h011;
   localparam logic [9:0] ADDR_DIAG_WDATA0    = 10'h012;
@@ -103,6 +107,19 @@
   logic [2:0]  ded_q;
   logic [1:0]  map_error_q;
   logic        count_event;
+  logic        log_event;
+  logic        log_event_double;
+  logic [3:0]  log_event_bank;
+  logic [7:0]  log_event_set;
+  logic        log_q;
+  logic        log_double_q;
+  logic [3:0]  log_bank_q;
+  logic [7:0]  log_set_q;
+  logic        log_clear;
+  logic        err_valid;
+  logic        err_double;
+  logic [3:0]  err_bank;
+  logic [7:0]  err_set;
 
   // DECODE
   assign is_threshold = (request_addr[9:2] == 8'h02);
@@ -121,6 +138,7 @@
       ADDR_SEC_COUNT,
       ADDR_DED_COUNT,
       ADDR_MAP_ERRORS,
+      ADDR_ERR_LOG,
       ADDR_DIAG_SEL,
       ADDR_DIAG_CMD,
       ADDR_DIAG_WDATA0,
@@ -158,6 +176,7 @@
       ADDR_SEC_COUNT:      read_data = {16'd0, sec_count};
       ADDR_DED_COUNT:      read_data = {16'd0, ded_count};
       ADDR_MAP_ERRORS:     read_data = {16'd0, map_error_count};
+      ADDR_ERR_LOG:        read_data = {err_valid, 14'd0, err_double, 4'd0, err_bank, err_set};
       ADDR_DIAG_SEL:       read_data = {20'd0, diag_select};
       ADDR_DIAG_WDATA0:    read_data = diag_wdata0;
       ADDR_DIAG_WDATA1:    read_data = {7'd0, diag_wdata1};
@@ -342,6 +361,72 @@
       end
     end
   end
+
+  // ERROR LOG
+  // The first error of each kind is chosen across the banks in the cycle it is
+  // counted: a double error before a single one, then the lowest bank.
+  always_comb begin
+    log_event = 1'b0;
+    log_event_double = 1'b0;
+    log_event_bank = '0;
+    log_event_set = '0;
+    for (int bank = SHADOW_BANKS - 1; bank >= 0; bank--) begin
+      if (bank_sec[bank] & ~(|bank_ded)) begin
+        log_event = 1'b1;
+        log_event_bank = 4'(bank);
+        log_event_set = bank_event_set[8*bank +: 8];
+      end
+    end
+    for (int bank = SHADOW_BANKS - 1; bank >= 0; bank--) begin
+      if (bank_ded[bank]) begin
+        log_event = 1'b1;
+        log_event_double = 1'b1;
+        log_event_bank = 4'(bank);
+        log_event_set = bank_event_set[8*bank +: 8];
+      end
+    end
+  end
+
+  // Taken on the ungated clock with the counters' events, and logged a cycle later
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      log_q <= 1'b0;
+      log_double_q <= 1'b0;
+      log_bank_q <= '0;
+      log_set_q <= '0;
+    end else begin
+      log_q <= log_event;
+      log_double_q <= log_event_double;
+      log_bank_q <= log_event_bank;
+      log_set_q <= log_event_set;
+    end
+  end
+
+  // A clearing write empties the log before the errors of its own cycle are
+  // logged, so none of them is lost. Once a double error is logged, nothing
+  // changes the log until it is cleared.
+  assign log_clear = write & (request_addr == ADDR_ERR_LOG);
+
+  always_ff @(posedge gated_clk) begin
+    if (rst) begin
+      err_valid <= 1'b0;
+      err_double <= 1'b0;
+      err_bank <= '0;
+      err_set <= '0;
+    end else begin
+      if (log_q & (log_clear | ~err_valid | (~err_double & log_double_q))) begin
+        err_valid <= 1'b1;
+        err_double <= log_double_q;
+        err_bank <= log_bank_q;
+        err_set <= log_set_q;
+      end else if (log_clear) begin
+        err_valid <= 1'b0;
+        err_double <= 1'b0;
+        err_bank <= '0;
+        err_set <= '0;
+      end
+    end
+  end
 
   // UNIT CLOCK GATE
   assign clock_enable = rst | request | map_request | diag_request | count_event | mode_trigger;
--- a/rtl/snc_router.sv
+++ b/rtl/snc_router.sv
@@ -236,6 +236,7 @@
   logic [2*SHADOW_BANKS-1:0]          bank_push_cause;
   logic [SHADOW_BANKS-1:0]            bank_sec;
   logic [SHADOW_BANKS-1:0]            bank_ded;
+  logic [8*SHADOW_BANKS-1:0]          bank_event_set;
   logic [SHADOW_BANKS-1:0]            bank_diag_valid;
   logic [CODE_WIDTH*SHADOW_BANKS-1:0] bank_diag_word;
 
@@ -677,6 +678,7 @@
       .push_cause     (bank_push_cause[2*i +: 2]),
       .sec_event      (bank_sec[i]),
       .ded_event      (bank_ded[i]),
+      .event_set      (bank_event_set[8*i +: 8]),
       .diag_valid     (bank_diag_valid[i]),
       .diag_word      (bank_diag_word[CODE_WIDTH*i +: CODE_WIDTH])
     );
@@ -800,6 +802,9 @@
     .sec_increment       (sec_increment),
     .ded_increment       (ded_increment),
     .map_error_increment (map_error),
+    .bank_sec            (bank_sec),
+    .bank_ded            (bank_ded),
+    .bank_event_set      (bank_event_set),
     .fallback            (fallback),
     .dwell_running       (dwell_running),
     .occupancy           (occupancy),
--- a/rtl/snc_shadow_bank.sv
+++ b/rtl/snc_shadow_bank.sv
@@ -41,6 +41,7 @@
   output logic [1:0]             push_cause,
   output logic                   sec_event,
   output logic                   ded_event,
+  output logic [7:0]             event_set,
   output logic                   diag_valid,
   output logic [CODE_WIDTH-1:0]  diag_word
 );
@@ -364,6 +365,7 @@
   assign push_valid = s4_valid & s4_push;
   assign sec_event = s4_valid & s4_sec;
   assign ded_event = s4_valid & s4_ded;
+  assign event_set = s4_set;
   assign diag_valid = s4_valid & s4_diag;
 
   always_ff @(posedge clk) begin
--- a/tb/snc_router_tb.sv
+++ b/tb/snc_router_tb.sv
@@ -825,8 +825,28 @@
       reg_check_range(REG_SEC_COUNT, sec_low, sec_high, "SEC_COUNT");
       reg_check_range(REG_DED_COUNT, ded_low, ded_high, "DED_COUNT");
       reg_check_range(REG_MAP_ERRORS, model.map_errors_min, model.map_errors_max, "MAP_ERRORS");
+      check_err_log();
     endtask
 
+    task automatic check_err_log();
+      logic [31:0] data;
+      reg_read(REG_ERR_LOG, data);
+      judge_err_log(data);
+    endtask
+
+    function automatic void judge_err_log(logic [31:0] data);
+      logic [31:0] expected;
+      string problem;
+      if (model.log_expected(expected)) begin
+        if (data !== expected)
+          fail($sformatf("ERR_LOG reads 0x%h, expected 0x%h", data, expected));
+      end else begin
+        problem = model.log_problem(data);
+        if (problem != "")
+          fail($sformatf("ERR_LOG reads 0x%h: %s", data, problem));
+      end
+    endfunction
+
     task automatic check_occupancy();
       for (int c = 0; c < 4; c++)
         reg_check(REG_CLUSTER_SUM + 12'(4 * c), 32'(model.cluster_sum(c)), $sformatf(" (CLUSTER_SUM[%0d])", c));
@@ -1188,6 +1208,9 @@
       for (int c = 0; c < 4; c++)
         reg_check(REG_THRESHOLD + 12'(4 * c), 32'h7ff);
       reg_check(REG_DIAG_SEL, 32'h0);
+      reg_check(REG_ERR_LOG, 32'h0);
+      reg_write(REG_ERR_LOG, 32'hffff_ffff);
+      reg_check(REG_ERR_LOG, 32'h0, " after a write");
       reg_write(REG_ID, 32'h0);
       reg_write(REG_STATUS, 32'hffff_ffff);
       reg_write(REG_OCCUPANCY, 32'hff);
@@ -1201,7 +1224,7 @@
       reg_write(REG_DIAG_SEL, 32'hffff_f3a5);
       reg_check(REG_DIAG_SEL, 32'h0000_03a5, " (reserved bits)");
       begin
-        logic [11:0] holes [8] = '{12'h018, 12'h01c, 12'h03c, 12'h060, 12'h0fc, 12'h200, 12'h300, 12'h1c0};
+        logic [11:0] holes [8] = '{12'h018, 12'h01c, 12'h064, 12'h060, 12'h0fc, 12'h200, 12'h300, 12'h1c0};
         foreach (holes[i]) begin
           reg_read(holes[i], data, 1);
           reg_write(holes[i], 32'h1, 1);
@@ -2195,6 +2218,7 @@
       stream_on[0] = 1;
       stream_on[1] = 1;
       cycles(24);
+      clear_log();
       reg_write(REG_CTRL, {30'b0, flat, 1'b1});
 
       // The recall of the single error's line shows that the walker has read its set, so
@@ -2213,6 +2237,9 @@
       if (seen == null || seen.owners != 4'b0010 || seen.cause != 2'd0)
         fail("the walk over a streamed set with a single error did not recall its line with owners 0010");
       expect_exact_counts("walker reads forced one cycle after lookups");
+
+      // after the clear only the walker's read of the untouched set counts a double error
+      reg_check(REG_ERR_LOG, logged(idle_double, 1), " after a walk whose reads of the streamed sets forwarded");
       expect_word(double_line, tracked(double_line, 4'b1000, 2'd1), "a walker read forwarded from a lookup of a double error",
                   double_flip);
       one_request(0, lookup_of(double_line));
@@ -2291,6 +2318,420 @@
       clear_set(busy_line);
     endtask
 
+    // ERROR LOG
+    logic [45:0] single_line [16];         // per bank, an invalid entry with a single error
+    logic [45:0] double_line [16];         // and one with a double error
+
+    function automatic logic [31:0] logged(logic [45:0] line, bit double_error);
+      return log_word(model.set_id(line), double_error);
+    endfunction
+
+    // An invalid entry with one or two bits inverted anywhere in its codeword.
+    task automatic inject_error(input logic [45:0] line, input bit double_error);
+      logic [63:0] flip;
+      int first;
+      first = $urandom_range(63);
+      flip = 64'h1 << first;
+      if (double_error)
+        flip[(first + 1 + $urandom_range(62)) % 64] = 1'b1;
+      diag_write(line, '0, flip);
+    endtask
+
+    task automatic clear_log();
+      reg_write(REG_ERR_LOG, $urandom);
+      reg_check(REG_ERR_LOG, 32'h0, " after a clearing write");
+    endtask
+
+    // The log read after a lookup must hold the expected error, and the model must agree.
+    task automatic log_after(input int port, input logic [45:0] line, input logic [31:0] expected, input string what);
+      one_request(port, lookup_of(line));
+      expect_log(expected, what);
+    endtask
+
+    task automatic expect_log(input logic [31:0] expected, input string what);
+      logic [31:0] data;
+      reg_read(REG_ERR_LOG, data);
+      if (data !== expected)
+        fail($sformatf("ERR_LOG%s reads 0x%h, expected 0x%h", what, data, expected));
+      else
+        judge_err_log(data);
+    endtask
+
+    // Lookups accepted on both ports in one cycle, in two banks. Both ports were idle and
+    // dec_ready is high, so each decision is first offered at the edge that counts its error.
+    task automatic log_pair(input logic [45:0] line0, input logic [45:0] line1, input logic [31:0] expected,
+                            input string what);
+      int mark;
+      Decision first;
+      Decision second;
+      mark = decision_log.size();
+      offer(0, lookup_of(line0));
+      offer(1, lookup_of(line1));
+      wait_quiet();
+      cycles(12);
+      first = last_decision(0, line0, mark);
+      second = last_decision(1, line1, mark);
+      if (first == null || second == null)
+        fail($sformatf("%s: a decision is missing", what));
+      else if (first.t_first != second.t_first)
+        fail($sformatf("%s: the decisions were first offered at cycles %0d and %0d, not at one edge",
+                       what, first.t_first, second.t_first));
+      expect_log(expected, $sformatf(" (%s)", what));
+    endtask
+
+    // Lookups of lines with errors on both ports while a walk runs, spread over its length.
+    task automatic lookups_during_walk(input logic [45:0] lines[$]);
+      longint took;
+      foreach (lines[k]) begin
+        offer(k % 2, lookup_of(lines[k]));
+        cycles(4000 / lines.size());
+      end
+      wait_walks(256 * (34 + model.banks) + 500, took);
+      settle();
+    endtask
+
+    task automatic error_log_walks();
+      logic [45:0] walker_single[$];
+      logic [45:0] port_single[$];
+      logic [45:0] walker_double;
+      logic [45:0] port_double;
+      logic [45:0] lines[$];
+      logic [31:0] data;
+      bit found;
+
+      // single errors that only the walker reads and single errors that the ports read as well
+      clear_log();
+      for (int b = 0; b < model.banks; b++) begin
+        walker_single.push_back(line_at(b, 96 + 2 * b));
+        port_single.push_back(line_at(b, 97 + 2 * b));
+        inject_error(walker_single[b], 0);
+        inject_error(port_single[b], 0);
+      end
+      reg_write(REG_CTRL, 32'h3);
+      for (int k = 0; k < 24; k++)
+        lines.push_back(port_single[$urandom_range(model.banks - 1)]);
+      lookups_during_walk(lines);
+      reg_read(REG_ERR_LOG, data);
+      found = 0;
+      for (int b = 0; b < model.banks; b++)
+        if (data === logged(walker_single[b], 0) || data === logged(port_single[b], 0))
+          found = 1;
+      if (!found)
+        fail($sformatf("ERR_LOG reads 0x%h after a walk and lookups that counted only single errors", data));
+      check_counters();
+
+      // a double error that only the walker reads replaces the logged single error
+      walker_double = line_at(model.banks - 1, 116);
+      inject_error(walker_double, 1);
+      reg_write(REG_CTRL, 32'h1);
+      lookups_during_walk(lines);
+      reg_check(REG_ERR_LOG, logged(walker_double, 1), " after a walk that read a double error");
+      check_counters();
+
+      // a double error that only the ports read, against the walker's single errors; three
+      // lookups, because one may follow the walker's read of its set and forward
+      clear_log();
+      port_double = line_at(1, 117);
+      inject_error(port_double, 1);
+      reg_write(REG_CTRL, 32'h3);
+      foreach (lines[k])
+        if (k % 8 == 3)
+          lines[k] = port_double;
+      lookups_during_walk(lines);
+      reg_check(REG_ERR_LOG, logged(port_double, 1), " after lookups of a double error during a walk");
+      check_counters();
+    endtask
+
+    // One clearing write against a lookup of y, with the log holding x. The write is queued at
+    // one phase of hclk against clk and the lookup offset cycles later (earlier when negative),
+    // so that only the offset moves the error against the clear. Edges are given from the
+    // cycle at which the write was queued.
+    task automatic clear_race(input logic [45:0] x, input logic [45:0] y, input bit y_double, input int offset,
+                              output int outcome, output longint at, output longint lo, output longint hi);
+      longint start;
+      int mark;
+      logic [31:0] data;
+      logic [31:0] wdata;
+      bit error;
+      Change started;
+      Decision d;
+      clear_log();
+      log_after(0, x, logged(x, 0), " (before a clearing write)");
+      start = cycle + 24;
+      while (start % 5 != 0)
+        start++;
+      mark = decision_log.size();
+      wdata = $urandom;
+      fork
+        begin
+          while (cycle < start + offset)
+            @(posedge clk);
+          offer(1, lookup_of(y));
+        end
+        begin
+          while (cycle < start)
+            @(posedge clk);
+          started = begin_write(REG_ERR_LOG, wdata);
+          ahb_access(1, REG_ERR_LOG, wdata, 3'd2, data, error, lo, hi);
+          end_write(REG_ERR_LOG, wdata, started, lo, hi, error);
+          if (error)
+            fail("a clearing write to ERR_LOG got ERROR");
+        end
+      join
+      wait_quiet();
+      cycles(12);
+      d = last_decision(1, y, mark);
+      if (d == null)
+        fail("no decision for the lookup in a clear sweep");
+      at = (d == null) ? NEVER : d.t_first - start;
+      lo -= start;
+      hi -= start;
+      reg_read(REG_ERR_LOG, data);
+      if (data === 32'h0)
+        outcome = 0;
+      else if (data === logged(y, y_double))
+        outcome = 1;
+      else begin
+        outcome = 2;
+        fail($sformatf("ERR_LOG reads 0x%h after a clearing write and an error at edge %0d of its transfer (%0d to %0d)%s",
+                       data, at, lo, hi, data === logged(x, 0) ? ": the clear was lost" : ""));
+      end
+    endtask
+
+    // Errors counted before the clearing transfer starts are cleared, errors after it completes
+    // are kept, and the outcome switches once in between.
+    task automatic clear_sweep(input logic [45:0] x, input logic [45:0] y, input bit y_double);
+      longint first_kept;
+      longint last_cleared;
+      longint window_lo;
+      longint window_hi;
+      first_kept = NEVER;
+      last_cleared = -NEVER;
+      window_lo = NEVER;
+      window_hi = -NEVER;
+      for (int offset = -16; offset <= 14; offset++) begin
+        int result;
+        longint edge_at;
+        longint lo;
+        longint hi;
+        clear_race(x, y, y_double, offset, result, edge_at, lo, hi);
+        if (edge_at <= lo && result == 1)
+          fail($sformatf("an error at edge %0d was kept by a clearing write whose transfer started at %0d", edge_at, lo));
+        if (edge_at > hi && result == 0)
+          fail($sformatf("an error at edge %0d was cleared by a write whose transfer had completed by %0d", edge_at, hi));
+        if (result == 1 && edge_at < first_kept)
+          first_kept = edge_at;
+        if (result == 0 && edge_at > last_cleared)
+          last_cleared = edge_at;
+        if (lo < window_lo)
+          window_lo = lo;
+        if (hi > window_hi)
+          window_hi = hi;
+      end
+      $display("clear sweep with a %s error: cleared up to edge %0d, kept from edge %0d, transfers within edges %0d to %0d",
+               y_double ? "double" : "single", last_cleared, first_kept, window_lo, window_hi);
+      if (first_kept == NEVER || last_cleared == -NEVER)
+        fail("the clear sweep did not see both a cleared and a kept error");
+      else if (last_cleared >= first_kept)
+        fail($sformatf("the clear sweep kept an error at edge %0d but cleared one at the later edge %0d", first_kept, last_cleared));
+    endtask
+
+    task automatic error_log_clear();
+      int b;
+      b = $urandom_range(model.banks - 1);
+      clear_sweep(single_line[b], single_line[(b + 3) % model.banks], 0);
+      clear_sweep(single_line[(b + 5) % model.banks], double_line[(b + 2) % model.banks], 1);
+    endtask
+
+    task automatic error_log_order();
+      int pairs [6][2] = '{'{0, 1}, '{1, 2}, '{2, 4}, '{3, 4}, '{5, 7}, '{0, 6}};
+      int last;
+      logic [31:0] count_before;
+      logic [31:0] count_after;
+      last = model.banks - 1;
+
+      // per bank, a single and a double error, in set bits that differ between banks
+      for (int b = 0; b < model.banks; b++) begin
+        single_line[b] = line_at(b, 128 + 16 * (b % 8) + $urandom_range(7));
+        double_line[b] = line_at(b, 136 + 16 * (b % 8) + $urandom_range(7));
+        inject_error(single_line[b], 0);
+        inject_error(double_line[b], 1);
+      end
+
+      // the first single error is logged; a later single leaves it, the first later double
+      // replaces it, and nothing replaces that
+      clear_log();
+      log_after(0, single_line[last - 1], logged(single_line[last - 1], 0), " (first single error)");
+      log_after(1, single_line[1], logged(single_line[last - 1], 0), " (a later single error in a lower bank)");
+      log_after(1, double_line[last], logged(double_line[last], 1), " (a double error after a single one)");
+      log_after(0, double_line[0], logged(double_line[last], 1), " (a later double error in a lower bank)");
+      log_after(1, single_line[0], logged(double_line[last], 1), " (a single error after a double one)");
+
+      // the counters and the log are cleared by their own writes only
+      reg_write(REG_SEC_COUNT, 32'h0);
+      reg_write(REG_DED_COUNT, 32'h0);
+      expect_log(logged(double_line[last], 1), " after SEC_COUNT and DED_COUNT were cleared");
+      one_request(0, lookup_of(double_line[1]));
+      one_request(1, lookup_of(single_line[2]));
+      clear_log();
+      reg_check(REG_SEC_COUNT, 32'h1, " after ERR_LOG was cleared");
+      reg_check(REG_DED_COUNT, 32'h1, " after ERR_LOG was cleared");
+      log_after(0, double_line[2], logged(double_line[2], 1), " (first error a double)");
+      log_after(1, single_line[0], logged(double_line[2], 1), " (a single error after the first double)");
+
+      // diagnostic reads and forwarded lookups log nothing
+      clear_log();
+      diag_read_check(single_line[3]);
+      diag_read_check(double_line[4]);
+      reg_check(REG_ERR_LOG, 32'h0, " after diagnostic reads of words with errors");
+      reg_read(REG_SEC_COUNT, count_before);
+      offer(0, lookup_of(single_line[3]));
+      offer(0, lookup_of(single_line[3]));
+      wait_quiet();
+      cycles(12);
+      reg_read(REG_SEC_COUNT, count_after);
+      if (count_after != count_before + 1)
+        fail($sformatf("SEC_COUNT went from %0d to %0d over a lookup and a forwarded lookup", count_before, count_after));
+      reg_check(REG_ERR_LOG, logged(single_line[3], 0), " (a lookup and a forwarded lookup of a single error)");
+      clear_log();
+      reg_read(REG_DED_COUNT, count_before);
+      offer(1, lookup_of(double_line[4]));
+      offer(1, lookup_of(double_line[4]));
+      wait_quiet();
+      cycles(12);
+      reg_read(REG_DED_COUNT, count_after);
+      if (count_after != count_before + 1)
+        fail($sformatf("DED_COUNT went from %0d to %0d over a lookup and a forwarded lookup", count_before, count_after));
+      reg_check(REG_ERR_LOG, logged(double_line[4], 1), " (a lookup and a forwarded lookup of a double error)");
+
+      // errors counted at one edge in two banks, with the lower bank on either port
+      foreach (pairs[k])
+        for (int order = 0; order < 2 && pairs[k][0] % model.banks != pairs[k][1] % model.banks; order++) begin
+          int low;
+          int high;
+          int other;
+          logic [45:0] line0;
+          logic [45:0] line1;
+          string where;
+          low = pairs[k][0] % model.banks;
+          high = pairs[k][1] % model.banks;
+          if (low > high) begin
+            other = low;
+            low = high;
+            high = other;
+          end
+          other = (high + 1) % model.banks;
+          if (other == low)
+            other = (other + 1) % model.banks;
+          where = $sformatf("banks %0d and %0d, bank %0d on port %0d", low, high, low, order);
+
+          clear_log();
+          line0 = order ? single_line[high] : single_line[low];
+          line1 = order ? single_line[low] : single_line[high];
+          log_pair(line0, line1, logged(single_line[low], 0), {"two single errors at one edge, ", where});
+
+          clear_log();
+          line0 = order ? double_line[high] : single_line[low];
+          line1 = order ? single_line[low] : double_line[high];
+          log_pair(line0, line1, logged(double_line[high], 1), {"a single and a double error in the higher bank at one edge, ", where});
+
+          clear_log();
+          line0 = order ? double_line[high] : double_line[low];
+          line1 = order ? double_line[low] : double_line[high];
+          log_pair(line0, line1, logged(double_line[low], 1), {"two double errors at one edge, ", where});
+
+          // with a single error already logged
+          clear_log();
+          log_after(order, single_line[other], logged(single_line[other], 0), " (single error before an edge with two)");
+          line0 = order ? single_line[high] : single_line[low];
+          line1 = order ? single_line[low] : single_line[high];
+          log_pair(line0, line1, logged(single_line[other], 0), {"two single errors at one edge after a single, ", where});
+          line0 = order ? double_line[high] : double_line[low];
+          line1 = order ? double_line[low] : double_line[high];
+          log_pair(line0, line1, logged(double_line[low], 1), {"two double errors at one edge after a single, ", where});
+        end
+    endtask
+
+    // SATURATED COUNTERS
+    // Port 0 looks up four sets with single errors and port 1 four with double errors, one
+    // request a cycle each and every set in a bank of its own, so that each lookup comes four
+    // cycles after the last one of its set and is counted. Both counters saturate at 0xFFFF
+    // and stay there, and ERR_LOG, cleared by a write, still takes the next error.
+    function automatic logic [45:0] line_in_set(logic [45:0] line);
+      logic [45:0] other;
+      other = random_line();
+      other[7:0] = line[7:0];
+      return line_in_bank(other, bank_of(line, model.banks), model.banks);
+    endfunction
+
+    task automatic saturate_counters(input logic [45:0] singles[$], input logic [45:0] doubles[$], input int count);
+      int sent;
+      sent = 0;
+      while (sent < count) begin
+        if (script0.size() < 4 && script1.size() < 4) begin
+          offer(0, lookup_of(line_in_set(singles[sent % singles.size()])));
+          offer(1, lookup_of(line_in_set(doubles[sent % doubles.size()])));
+          sent++;
+        end else
+          cycles(1);
+      end
+      wait_quiet();
+      cycles(12);
+    endtask
+
+    task automatic test_saturate();
+      logic [45:0] singles[$];
+      logic [45:0] doubles[$];
+      logic [45:0] late_single;
+      logic [45:0] late_double;
+      logic [31:0] first_double;
+      start_router(0, MAP_FLAT);
+      dec_ready_share[0] = 1000;
+      dec_ready_share[1] = 1000;
+      for (int k = 0; k < 4; k++) begin
+        singles.push_back(line_at((2 * k) % model.banks, 10 + k));
+        doubles.push_back(line_at((2 * k + 1) % model.banks, 20 + k));
+        inject_error(singles[k], 0);
+        inject_error(doubles[k], 1);
+      end
+      late_single = line_at(model.banks - 1, 200);
+      late_double = line_at(model.banks - 2, 201);
+      inject_error(late_single, 0);
+      inject_error(late_double, 1);
+      first_double = logged(doubles[0], 1);
+
+      // one short of saturation, then past it
+      saturate_counters(singles, doubles, 65534);
+      reg_check(REG_SEC_COUNT, 32'hfffe, " one count short of saturation");
+      reg_check(REG_DED_COUNT, 32'hfffe, " one count short of saturation");
+      check_counters();
+      saturate_counters(singles, doubles, 1);
+      reg_check(REG_SEC_COUNT, 32'hffff, " at saturation");
+      reg_check(REG_DED_COUNT, 32'hffff, " at saturation");
+      saturate_counters(singles, doubles, 300);
+      reg_check(REG_SEC_COUNT, 32'hffff, " 300 errors past saturation");
+      reg_check(REG_DED_COUNT, 32'hffff, " 300 errors past saturation");
+      check_counters();
+      expect_log(first_double, " after both counters saturated");
+
+      // a clear of the log alone: both counters stay saturated, and the next error is logged
+      clear_log();
+      log_after(0, late_single, logged(late_single, 0), " (first error after a clear with both counters saturated)");
+      reg_check(REG_SEC_COUNT, 32'hffff, " after a single error at saturation");
+      log_after(1, late_double, logged(late_double, 1), " (a double error after it, both counters saturated)");
+      reg_check(REG_DED_COUNT, 32'hffff, " after a double error at saturation");
+
+      // a clear of a saturated counter restarts it, and the log keeps its double error
+      reg_write(REG_SEC_COUNT, 32'h0);
+      reg_write(REG_DED_COUNT, 32'h0);
+      one_request(0, lookup_of(line_in_set(late_single)));
+      one_request(1, lookup_of(line_in_set(singles[1])));
+      reg_check(REG_SEC_COUNT, 32'h2, " after a clear and two single errors");
+      reg_check(REG_DED_COUNT, 32'h0, " after a clear");
+      expect_log(logged(late_double, 1), " after the counters were cleared");
+      finish_run();
+    endtask
+
     task automatic test_ecc();
       int saturation_steps [6] = '{2, -1, 2, -1, 2, 2};   // +2 pairs and single credits from 252
       logic [45:0] a;
@@ -2481,6 +2922,10 @@
       walk_after_lookups(bank, 1);
       forced_walk_after_lookups((bank + 2) % model.banks, 0);
 
+      error_log_walks();
+      error_log_order();
+      error_log_clear();
+
       // traffic over the injected sets and elsewhere, then the counters once more
       gen_kind = GEN_UNIFORM;
       gen_alloc = 300;
@@ -2507,7 +2952,13 @@
       bit error;
       longint lo;
       longint hi;
+      logic [45:0] logged_line;
       start_router(0, MAP_RANDOM);
+
+      // an error in the log before rst_n
+      logged_line = line_at($urandom_range(model.banks - 1), $urandom_range(1, 255));
+      inject_error(logged_line, 1);
+      log_after(bank_of(logged_line, model.banks) % 2, logged_line, logged(logged_line, 1), " before rst_n");
       credit_mask = '1;
       credit_share = 150;
       gen_kind = GEN_UNIFORM;
@@ -2537,6 +2988,7 @@
         end
       join
       reg_read(REG_CTRL, data, 1);
+      reg_read(REG_ERR_LOG, data, 1);
       cycles(10);
       release_clk_reset();
 
@@ -2552,6 +3004,7 @@
       reg_check(REG_CLUSTER_SLICES, 32'hffff_ffff);
       reg_check(REG_THRESHOLD + 12'd4, 32'h7ff);
       reg_check(REG_DIAG_SEL, 32'h0);
+      reg_check(REG_ERR_LOG, 32'h0, " after rst_n");
       check_counters();
       check_occupancy();
       for (int k = 0; k < 8; k++)
@@ -2559,6 +3012,11 @@
       wait_init();
       cycles(50);
       reg_write(REG_THRESHOLD, 32'h7ff);
+
+      // a double error for the log, looked up by the first request after CTRL.ENABLE
+      logged_line = line_at($urandom_range(model.banks - 1), $urandom_range(1, 255));
+      inject_error(logged_line, 1);
+      offer(bank_of(logged_line, model.banks) % 2, lookup_of(logged_line));
       reg_write(REG_CTRL, 32'h1);
       cycles(500);
 
@@ -2571,6 +3029,7 @@
       ahb_access(0, REG_CTRL, 32'h0, 3'd2, data, error, lo, hi, AHB_RELEASE);
       if (error || data !== 32'h1)
         fail($sformatf("read in the first cycle after hresetn: %s 0x%h", error ? "ERROR" : "OKAY", data));
+      reg_check(REG_ERR_LOG, logged(logged_line, 1), " after hresetn during traffic");
       reg_read(REG_THRESHOLD + 12'd8, data);
       if (data !== 32'h7ff && data !== 32'h7fe)
         fail($sformatf("THRESHOLD[2] reads 0x%h after a write cut by hresetn", data));
@@ -2593,6 +3052,7 @@
       reg_check(REG_DIAG_FLIP0, 32'ha5a5_0f0f, " written after hresetn");
       reg_check(REG_DIAG_WDATA0, 32'h600d_cafe, " across hresetn");
       reg_check(REG_CTRL, 32'h1, " after hresetn");
+      reg_check(REG_ERR_LOG, logged(logged_line, 1), " after hresetn cut a read");
       reg_write(REG_DIAG_FLIP1, 32'h5a5a_f0f0);
       reg_check(REG_DIAG_FLIP1, 32'h5a5a_f0f0, " written after hresetn");
       reg_write(REG_DIAG_WDATA0, 32'h0);
@@ -2600,14 +3060,41 @@
       reg_write(REG_DIAG_FLIP0, 32'h0);
       reg_write(REG_DIAG_FLIP1, 32'h0);
 
-      // rst_n alone while idle, with every unit gate closed
+      // hresetn alone with the log valid, and a read of it in the first cycle after the release
       stop_traffic();
       wait_quiet();
+      hresetn_after(1);
+      repeat (4) @(negedge hclk);
+      ahb_access(0, REG_ERR_LOG, 32'h0, 3'd2, data, error, lo, hi, AHB_RELEASE);
+      if (error || data !== logged(logged_line, 1))
+        fail($sformatf("ERR_LOG read in the first cycle after hresetn: %s 0x%h, expected 0x%h",
+                       error ? "ERROR" : "OKAY", data, logged(logged_line, 1)));
+
+      // rst_n alone while idle, with every unit gate closed
       reg_write(REG_CTRL, 32'h3);
       reg_write(REG_CLUSTER_SLICES, 32'h0f0f_0f0f);
       reg_write(REG_ALLOC_MASK, 32'h0003);
       cycles(400);
-      clk_reset_pulse(16);
+      fork
+        clk_reset_pulse(16);
+        begin
+          wait (rst_n === 1'b0);
+          reg_read(REG_ERR_LOG, data, 1);
+        end
+      join
+
+      // the log read in the first cycle after the release is refused or reads 0, as does every
+      // read until one completes with OKAY
+      error = 1;
+      for (int k = 0; k < 8 && error; k++) begin
+        ahb_access(0, REG_ERR_LOG, 32'h0, 3'd2, data, error, lo, hi);
+        if (!error && data !== 32'h0)
+          fail($sformatf("ERR_LOG reads 0x%h after rst_n", data));
+        if (error && lo > released_at + 10)
+          fail("ERR_LOG read got ERROR after the release of rst_n had crossed");
+      end
+      if (error)
+        fail("no ERR_LOG read completed with OKAY after rst_n");
       cycles(20);
       reg_check(REG_CTRL, 32'h0, " after rst_n in idle");
       reg_check(REG_CLUSTER_SLICES, 32'hffff_ffff, " after rst_n in idle");
@@ -2716,6 +3203,7 @@
       "ecc":          tests.test_ecc();
       "resets":       tests.test_resets();
       "models":       tests.test_models();
+      "saturate":     tests.test_saturate();
       default: begin
         $display("BENCH FAIL unknown test %s", test);
         $finish;
--- a/tb/snc_tb_pkg.sv
+++ b/tb/snc_tb_pkg.sv
@@ -15,6 +15,7 @@
   localparam logic [11:0] REG_SEC_COUNT      = 12'h030;
   localparam logic [11:0] REG_DED_COUNT      = 12'h034;
   localparam logic [11:0] REG_MAP_ERRORS     = 12'h038;
+  localparam logic [11:0] REG_ERR_LOG        = 12'h03c;
   localparam logic [11:0] REG_DIAG_SEL       = 12'h040;
   localparam logic [11:0] REG_DIAG_CMD       = 12'h044;
   localparam logic [11:0] REG_DIAG_WDATA0    = 12'h048;
@@ -363,6 +364,35 @@
     longint      hi;
   endclass
 
+  // An error counted for the log, at an edge in [edge_lo, edge_hi]. Edges are numbered by the
+  // value that cycle takes after them, so a decision first seen at cycle t was offered at edge t.
+  typedef struct {
+    int     set_id;
+    bit     double_error;
+    longint edge_lo;
+    longint edge_hi;
+    bit     certain;
+    int     walk;             // walk number for a walker read, -1 for a request
+  } log_event_t;
+
+  function automatic logic [31:0] log_word(int set_id, bit double_error);
+    return {1'b1, 14'b0, double_error, 4'b0, 4'(set_id / 256), 8'(set_id % 256)};
+  endfunction
+
+  // One edge of the error log: the first of its errors is a double before a single, then the
+  // lowest bank.
+  function automatic logic [31:0] log_edge(logic [31:0] held, logic [31:0] first);
+    if (!held[31] || (!held[16] && first[16]))
+      return first;
+    return held;
+  endfunction
+
+  function automatic bit log_precedes(logic [31:0] a, logic [31:0] b);
+    if (a[16] != b[16])
+      return a[16];
+    return a[11:0] < b[11:0];
+  endfunction
+
   typedef struct {
     bit         mode;
     logic [3:0] clusters;
@@ -413,6 +443,11 @@
     // counters
     int sec_min, sec_max, ded_min, ded_max, map_errors_min, map_errors_max;
 
+    // error log: the errors counted since the last clear
+    log_event_t log_events[$];
+    longint     log_clear_lo;
+    longint     log_clear_hi;
+
     // requests and decisions
     Request  pending0[$];
     Request  pending1[$];
@@ -495,6 +530,9 @@
       sec_min = 0; sec_max = 0;
       ded_min = 0; ded_max = 0;
       map_errors_min = 0; map_errors_max = 0;
+      log_events.delete();
+      log_clear_lo = -100;
+      log_clear_hi = -100;
       pending0.delete();
       pending1.delete();
       decided0.delete();
@@ -877,6 +915,8 @@
         data = decode(h.word, error);
         e = entry_t'(data);
         h.count(error, forward);
+        if (error != 0 && forward != FWD_YES)
+          log_error(set_number, error == 2, w.t_earliest, w.end_by >= 0 ? w.end_by + 8 : NEVER, 0, h.walks_done);
         if (error == 2) begin
           entry_t cleared;
           cleared = '0;
@@ -1089,6 +1129,7 @@
         REG_SEC_COUNT: begin sec_min = 0; sec_max = 0; clear_counts(1); end
         REG_DED_COUNT: begin ded_min = 0; ded_max = 0; clear_counts(2); end
         REG_MAP_ERRORS: begin map_errors_min = 0; map_errors_max = 0; end
+        REG_ERR_LOG: log_cleared(lo, hi);
         REG_DIAG_SEL: diag_sel = data[11:0];
         REG_DIAG_WDATA0: diag_wdata[31:0] = data;
         REG_DIAG_WDATA1: diag_wdata[63:32] = {7'b0, data[24:0]};
@@ -1141,6 +1182,128 @@
       return value;
     endfunction
 
+    // ERROR LOG
+    // An error logged before a clearing write's transfer starts is cleared, one logged after it
+    // completes is kept, and one logged while it runs may be either. The transfer runs from edge
+    // lo to edge hi at the latest.
+    function void log_error(int id, bit double_error, longint edge_lo, longint edge_hi, bit certain, int walk);
+      log_event_t e;
+      bit known;
+      if (edge_hi <= log_clear_lo)
+        return;
+      known = 0;
+      if (walk >= 0)
+        foreach (log_events[i])
+          if (log_events[i].walk == walk && log_events[i].set_id == id && log_events[i].double_error == double_error)
+            known = 1;
+      if (known)
+        return;
+      e.set_id = id;
+      e.double_error = double_error;
+      e.edge_lo = edge_lo;
+      e.edge_hi = edge_hi;
+      e.certain = certain && edge_lo > log_clear_hi;
+      e.walk = walk;
+      log_events.push_back(e);
+    endfunction
+
+    function void log_cleared(longint lo, longint hi);
+      log_event_t kept[$];
+      foreach (log_events[i])
+        if (log_events[i].edge_hi > lo) begin
+          kept.push_back(log_events[i]);
+          if (log_events[i].edge_lo <= hi)
+            kept[$].certain = 0;
+        end
+      log_events = kept;
+      log_clear_lo = lo;
+      log_clear_hi = hi;
+    endfunction
+
+    // A walker read's edge is known only to lie before the walk's end.
+    function void log_walk_ended(int walk, longint last_edge);
+      log_event_t kept[$];
+      foreach (log_events[i]) begin
+        if (log_events[i].walk == walk) begin
+          log_events[i].edge_hi = last_edge;
+          if (last_edge <= log_clear_lo)
+            continue;
+        end
+        kept.push_back(log_events[i]);
+      end
+      log_events = kept;
+    endfunction
+
+    // The log is known exactly when every error since the clear was counted for certain at a
+    // known edge.
+    function bit log_expected(output logic [31:0] value);
+      logic [31:0] first [longint];
+      logic [31:0] word;
+      longint at;
+      bit known;
+      value = '0;
+      known = walks.size() == 0;
+      foreach (log_events[i])
+        if (!log_events[i].certain || log_events[i].edge_lo != log_events[i].edge_hi)
+          known = 0;
+      if (!known)
+        return 0;
+      foreach (log_events[i]) begin
+        at = log_events[i].edge_lo;
+        word = log_word(log_events[i].set_id, log_events[i].double_error);
+        if (!first.exists(at))
+          first[at] = word;
+        else if (log_precedes(word, first[at]))
+          first[at] = word;
+      end
+      foreach (first[edge_at])
+        value = log_edge(value, first[edge_at]);
+      return 1;
+    endfunction
+
+    // Otherwise the log must hold one of the errors that may have been counted, and none that
+    // a certain error of its kind counted earlier rules out.
+    function string log_problem(logic [31:0] value);
+      longint earliest;
+      bit found;
+      string problem;
+      if ((value & ~32'h8001_0fff) != 0)
+        return "reserved bits set";
+      if (!value[31] && value != 0)
+        return "fields not zero while VALID is 0";
+      problem = "";
+      if (!value[31]) begin
+        foreach (log_events[i])
+          if (log_events[i].certain && problem == "")
+            problem = $sformatf("the %s error in set %0d of bank %0d was not logged",
+                                log_events[i].double_error ? "double" : "single",
+                                log_events[i].set_id % 256, log_events[i].set_id / 256);
+        return problem;
+      end
+      if (walks.size() > 0)
+        return "";
+      found = 0;
+      earliest = NEVER;
+      foreach (log_events[i])
+        if (log_word(log_events[i].set_id, log_events[i].double_error) == value) begin
+          found = 1;
+          if (log_events[i].edge_lo < earliest)
+            earliest = log_events[i].edge_lo;
+        end
+      if (!found)
+        return "no such error was counted since the last clear";
+      foreach (log_events[i])
+        if (log_events[i].certain && problem == "") begin
+          if (log_events[i].double_error && !value[16])
+            problem = $sformatf("a double error in set %0d of bank %0d was counted",
+                                log_events[i].set_id % 256, log_events[i].set_id / 256);
+          else if (log_events[i].double_error == value[16] && log_events[i].edge_hi < earliest)
+            problem = $sformatf("the error in set %0d of bank %0d was counted first",
+                                log_events[i].set_id % 256, log_events[i].set_id / 256);
+        end
+      return problem;
+    endfunction
+
     // REQUEST PROCESSING
     function longint head_key(int port, output bit decided);
       Request r;
@@ -1229,6 +1392,8 @@
       logic [3:0]  late_may;
       int          base_forward;
       bit          close;
+      bit          may_log [3];       // by error kind: 1 single, 2 double
+      bit          certain_log [3];
       bit          any_snoop;
 
       decisions_checked++;
@@ -1339,6 +1504,8 @@
       if (s.unjudged)
         any_snoop = 1;
       late_may = late_owners_may(r, line, id);
+      may_log = '{0, 0, 0};
+      certain_log = '{0, 1, 1};
       foreach (s.hyps[i]) begin
         int last_walk;
         last_walk = s.hyps[i].walks_done;
@@ -1407,6 +1574,12 @@
                 after[a].count(error, forward);
                 next.push_back(after[a]);
                 option_used[j] = 1;
+                for (int kind = 1; kind <= 2; kind++) begin
+                  if (error == kind && forward != FWD_YES)
+                    may_log[kind] = 1;
+                  if (error != kind || forward != FWD_NO)
+                    certain_log[kind] = 0;
+                end
               end
             end
           end
@@ -1452,6 +1625,9 @@
       end
 
       settle_counts(s);
+      for (int kind = 1; kind <= 2; kind++)
+        if (may_log[kind])
+          log_error(id, kind == 2, r.h_lo + 8, r.h_hi + 8, certain_log[kind], -1);
       s.last_op = r.t_hash;
       s.last_op_lo = r.h_lo;
       s.last_op_exact = r.exact;
@@ -1680,6 +1856,7 @@
           s.hyps = kept;
           dedupe(s);
         end
+        log_walk_ended(walk_base, walks[0].end_by + 8);
         void'(walks.pop_front());
         walk_base++;
       end
