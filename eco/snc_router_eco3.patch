diff --git a/rtl/snc_map_unit.sv b/rtl/snc_map_unit.sv
index fae4b0d..0d7d9a3 100644
--- a/rtl/snc_map_unit.sv
+++ b/rtl/snc_map_unit.sv
@@ -5,6 +5,7 @@ module snc_map_unit
   input  logic                  clk,
   input  logic                  gated_clk,
   input  logic                  rst,
+  input  logic                  sram_rst,                 // rst registered on clk
   input  logic                  scan_en,
 
   input  logic                  read_enable,
@@ -76,7 +77,7 @@ module snc_map_unit
 
   snc_sram_256x32 u_sram (
     .clk     (clk),
-    .rst     (rst),
+    .rst     (sram_rst),
     .scan_en (scan_en),
     .ce      (sram_ce),
     .we      (sram_we),
diff --git a/rtl/snc_recall.sv b/rtl/snc_recall.sv
index 1eeb959..15f1db2 100644
--- a/rtl/snc_recall.sv
+++ b/rtl/snc_recall.sv
@@ -125,13 +125,14 @@ module snc_recall
   logic                    pop;
   logic                    out_valid;
   logic [LINE_WIDTH-1:0]   out_line;
-  logic [3:0]              out_wait0;
-  logic [3:0]              out_wait1;
-  logic                    blocked0;
-  logic                    blocked1;
-  logic                    released;
   logic                    sent;
 
+  // ORDER CHECK
+  logic [3:0]              check_index;
+  logic                    check_pass;
+  logic                    head_clear;                // head entry has passed its check
+  logic                    next_clear;                // and so has the entry behind it
+
   // WALK TRIGGERS
   // Triggers are pulses from other units and are sampled on the ungated clock.
   // A walk starts eight cycles after the latest one, once every request bound
@@ -162,13 +163,13 @@ module snc_recall
   end
 
   // WALKER
-  // Each bank reads the current set once, at most one read in 16 cycles, and
-  // only with a free queue entry. After 16 consecutive refused cycles the
-  // bank's next slot is forced. A cycle without a request breaks the run.
-  // Pace and refusals are read only during a walk and cleared at its start,
-  // so they hold between walks.
+  // Each bank reads the current set once, at most one read in 16 cycles. A
+  // cycle in which the bank wants a read and is not granted one is refused,
+  // also when no queue entry is free, and after 16 consecutive refused cycles
+  // the bank's next slot is forced. Pace and refusals are read only during a
+  // walk and cleared at its start, so they hold between walks.
   for (genvar b = 0; b < SHADOW_BANKS; b++) begin : g_walker
-    assign walker_want[b] = walk_reading & ~bank_done[b] & (pace[b] == 4'd0) & (recall_free != 5'd0);
+    assign walker_want[b] = walk_reading & ~bank_done[b] & (pace[b] == 4'd0);
     assign walker_force[b] = walker_want[b] & (refused[b] == 5'(REFUSALS));
 
     always_ff @(posedge gated_clk) begin
@@ -326,7 +327,7 @@ module snc_recall
   assign slot1 = tail + 4'(lane_valid[0]);
   assign slot2 = slot1 + 4'(lane_valid[1]);
   assign inserted = 2'(lane_valid[0]) + 2'(lane_valid[1]) + 2'(lane_valid[2]);
-  assign pop = entry_valid[head] & (~out_valid | sent);
+  assign pop = head_clear & (~out_valid | sent);
 
   for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
     logic [LANES-1:0] write;
@@ -400,18 +401,17 @@ module snc_recall
       out_line <= entry_line[head];
       rcl_owners <= entry_owners[head];
       rcl_cause <= entry_cause[head];
-      out_wait0 <= count_down(entry_wait0[head], decision_fire[0]);
-      out_wait1 <= count_down(entry_wait1[head], decision_fire[1]);
-    end else if (out_valid) begin
-      out_wait0 <= count_down(out_wait0, decision_fire[0]);
-      out_wait1 <= count_down(out_wait1, decision_fire[1]);
     end
   end
 
+  // The valid falls at once with rst_n.
+  assign rcl_valid = out_valid & port_enable;
+  assign rcl_addr = {out_line, 6'd0};
+
   // DECISIONS BEFORE THE RECALL
-  // The recall at the port waits while one of the decisions queued before its
-  // push, the first out_wait of its port in queue order, is on the same line.
-  // The output register of the decision port is first in that order.
+  // A queued recall waits while one of the decisions queued before its push,
+  // the first entry_wait of its port in queue order, is on the same line. The
+  // output register of the decision port is first in that order.
   function automatic logic blocked_by(input logic [3:0]              wait_count,
                                       input logic [8:0]              valid,
                                       input logic [9*LINE_WIDTH-1:0] lines,
@@ -430,25 +430,31 @@ module snc_recall
     return blocked;
   endfunction
 
-  assign blocked0 = blocked_by(out_wait0, decision_valid0, decision_lines0, decision_head0,
-                               decision_out_valid0, decision_out_line0, out_line);
-  assign blocked1 = blocked_by(out_wait1, decision_valid1, decision_lines1, decision_head1,
-                               decision_out_valid1, decision_out_line1, out_line);
+  // A recall moves to the port once its check has passed. The check runs on
+  // the head entry until it passes and then on the entry behind it, so the
+  // port can send a recall in every cycle. A passed check stays passed,
+  // because the decisions that an entry waits for can only leave.
+  assign check_index = head + 4'(head_clear);
+  assign check_pass = entry_valid[check_index]
+                    & ~blocked_by(entry_wait0[check_index], decision_valid0, decision_lines0, decision_head0,
+                                  decision_out_valid0, decision_out_line0, entry_line[check_index])
+                    & ~blocked_by(entry_wait1[check_index], decision_valid1, decision_lines1, decision_head1,
+                                  decision_out_valid1, decision_out_line1, entry_line[check_index]);
 
-  // The order check is registered, so the port is driven from registers. A
-  // recall once released stays valid until it is taken.
   always_ff @(posedge gated_clk) begin
-    if (rst | pop | sent) begin
-      released <= 1'b0;
-    end else if (out_valid & ~blocked0 & ~blocked1) begin
-      released <= 1'b1;
+    if (rst) begin
+      head_clear <= 1'b0;
+      next_clear <= 1'b0;
+    end else if (pop) begin
+      head_clear <= next_clear | check_pass;
+      next_clear <= 1'b0;
+    end else if (head_clear) begin
+      next_clear <= next_clear | check_pass;
+    end else begin
+      head_clear <= check_pass;
     end
   end
 
-  // The valid falls at once with rst_n.
-  assign rcl_valid = released & port_enable;
-  assign rcl_addr = {out_line, 6'd0};
-
   // QUEUED RECALL COMPARE
   // The line at each port's join stage collects the owners of every recall
   // still in the queue or waiting at the port.
diff --git a/rtl/snc_router.sv b/rtl/snc_router.sv
index 2c4dd00..0696c57 100644
--- a/rtl/snc_router.sv
+++ b/rtl/snc_router.sv
@@ -79,6 +79,7 @@ module snc_router
   logic rst_sync_n;
   logic port_enable;
   logic rst;
+  logic map_rst;
   logic hclk_rst;
 
   // UNIT CLOCKS
@@ -262,6 +263,13 @@ module snc_router
   );
   assign hclk_rst = ~hresetn;
 
+  // The map copies take their access gating from rst registered on clk, so
+  // that rst_n asserted alone stops both on the same edge and no macro clock
+  // pulse is cut short. The handshakes still fall at once with port_enable.
+  always_ff @(posedge clk) begin
+    map_rst <= rst;
+  end
+
   // UNIT CLOCK GATES
   snc_clock_gate u_cg_ingress0 (
     .clk         (clk),
@@ -412,6 +420,7 @@ module snc_router
     .clk                 (clk),
     .gated_clk           (ingress_clk[0]),
     .rst                 (rst),
+    .sram_rst            (map_rst),
     .scan_en             (scan_en),
     .read_enable         (slot_grant[0]),
     .read_index          (map_read_index[0]),
@@ -446,6 +455,7 @@ module snc_router
     .clk                 (clk),
     .gated_clk           (ingress_clk[1]),
     .rst                 (rst),
+    .sram_rst            (map_rst),
     .scan_en             (scan_en),
     .read_enable         (slot_grant[1]),
     .read_index          (map_read_index[1]),
diff --git a/rtl/snc_sched.sv b/rtl/snc_sched.sv
index e64996a..f880694 100644
--- a/rtl/snc_sched.sv
+++ b/rtl/snc_sched.sv
@@ -98,17 +98,16 @@ module snc_sched
   logic [63:0]             diag_word_any;
   logic [63:0]             diag_word_encoded;
 
-  logic [1:0]              port_need;
-  logic [1:0]              need_count;
+  logic                    walker_credit;
+  logic                    walker_waiting;
   logic                    forced_ok;
   logic                    forced_any;
+  logic                    port_room;
   logic [4:0]              port_free;
   logic [1:0]              eligible;
   logic                    prefer1;
   logic                    bank_tie;
   logic                    credit_tie;
-  logic [1:0]              takes;
-  logic                    walker_credit;
   logic                    diag_grant;
 
   // BANK SELECTS
@@ -124,11 +123,10 @@ module snc_sched
 
   // FORCED WALKER SLOT
   // A bank refused to the walker sixteen times takes its next slot and holds the
-  // competing port. It waits for enough free queue entries that neither port is
-  // held for lack of one because of it.
-  assign port_need = slot_request & slot_allocates;
-  assign need_count = {1'b0, port_need[0]} + {1'b0, port_need[1]};
-  assign forced_ok = (recall_free > {3'd0, need_count}) & ~init_active;
+  // competing port. The ports leave the walker a free queue entry, so it
+  // needs only one.
+  assign walker_credit = recall_free != 5'd0;
+  assign forced_ok = walker_credit & ~init_active;
 
   always_comb begin
     forced = '0;
@@ -145,17 +143,19 @@ module snc_sched
   // PORT GRANTS
   // A port that cannot be granted for its own reasons (decision credit, queue
   // entry, map access, reserved write, forced walker slot) takes no part in a tie.
-  assign port_free = recall_free - {4'd0, forced_any};
+  // While the walker wants a read, the ports leave it one free queue entry.
+  assign walker_waiting = |walker_want;
+  assign port_room = recall_free > {4'd0, walker_waiting};
+  assign port_free = recall_free - {4'd0, walker_waiting};
   assign eligible[0] = slot_request[0] & decision_credit[0] & ~map_slot & ~init_active
-                     & (~slot_allocates[0] | (port_free != 5'd0))
+                     & (~slot_allocates[0] | port_room)
                      & ~(|(reserved2 & select0)) & ~(|(forced & select0));
   assign eligible[1] = slot_request[1] & decision_credit[1] & ~map_slot & ~init_active
-                     & (~slot_allocates[1] | (port_free != 5'd0))
+                     & (~slot_allocates[1] | port_room)
                      & ~(|(reserved2 & select1)) & ~(|(forced & select1));
 
-  // A port held in the previous cycle wins a tie, otherwise the last loser wins.
-  // The same rule gives the last free queue entry to one of two allocating ports,
-  // but only a bank tie moves the loser.
+  // A tie for one bank or for the last free queue entry goes to the port held
+  // in the previous cycle, otherwise to the port that lost the last tie.
   assign prefer1 = (held_q[1] & ~held_q[0]) | (~(held_q[0] ^ held_q[1]) & tie_loser);
   assign bank_tie = eligible[0] & eligible[1] & (slot_bank0 == slot_bank1);
   assign credit_tie = eligible[0] & eligible[1] & ~bank_tie & (&slot_allocates) & (port_free == 5'd1);
@@ -173,10 +173,6 @@ module snc_sched
   assign diag_banks = {SHADOW_BANKS{diag_grant}} & diag_select;
 
   // WALKER SLOTS
-  // Requests take the last free queue entries before the walker does.
-  assign takes = slot_grant & slot_allocates;
-  assign walker_credit = recall_free > ({4'd0, takes[0]} + {4'd0, takes[1]});
-
   always_comb begin
     regular = '0;
     for (int b = SHADOW_BANKS - 1; b >= 0; b--) begin
@@ -225,7 +221,7 @@ module snc_sched
       granted4 <= granted3;
       bank_enable_q <= banks_now | granted1 | granted2 | granted3 | granted4;
       held_q <= slot_request & ~slot_grant;
-      if (bank_tie) begin
+      if (bank_tie | credit_tie) begin
         tie_loser <= ~prefer1;
       end
     end
diff --git a/tb/snc_router_harness.sv b/tb/snc_router_harness.sv
new file mode 100644
index 0000000..e56388e
--- /dev/null
+++ b/tb/snc_router_harness.sv
@@ -0,0 +1,103 @@
+`timescale 1ns/1ps
+
+module snc_router_harness;
+
+  localparam real LATE = 0.3;           // delay of copy 1's reset, in clk periods
+
+  logic    copy1_rst;
+  bit      forced = 1'b0;
+  bit      skewed = 1'b0;
+  realtime rise [2] = '{0.0, 0.0};
+  int      pulses [2] = '{0, 0};
+  realtime shortest = 0.0;
+
+  // The bench clears the flag at time 0.
+  initial
+    #(0.001) snc_router_tb.harness_present = 1'b1;
+
+  // MAP WRITE EDGE
+  // A write is at the wrapper of copy 0 in the cycle before the edge that writes it.
+  always @(posedge snc_router_tb.clk) begin
+    if (forced && !snc_router_tb.map_write_next) begin
+      #(snc_router_tb.period_ns * 0.1);
+      if (snc_router_tb.dut.u_map0.u_sram.ce === 1'b1 && snc_router_tb.dut.u_map0.u_sram.we === 1'b1)
+        snc_router_tb.map_write_next = 1'b1;
+    end
+  end
+
+  // COPY 1 RESET
+  // Copy 1 takes the reset of copy 0 late while the case runs. A simulator that forces the
+  // whole net behind the port leaves no skew, which the check below reports.
+  always @(snc_router_tb.dut.u_map0.u_sram.rst)
+    copy1_rst <= #(snc_router_tb.period_ns * LATE) snc_router_tb.dut.u_map0.u_sram.rst;
+
+  always @(snc_router_tb.map_cut_begin) begin
+    force snc_router_tb.dut.u_map1.u_sram.rst = copy1_rst;
+    forced = 1'b1;
+    skewed = 1'b0;
+    pulses = '{0, 0};
+    shortest = snc_router_tb.period_ns;
+  end
+
+  always @(snc_router_tb.map_cut_end) begin
+    if (forced) begin
+      compare_copies(snc_router_tb.map_cut_index);
+      release snc_router_tb.dut.u_map1.u_sram.rst;
+      forced = 1'b0;
+    end
+  end
+
+  always @(snc_router_tb.dut.u_map0.u_sram.rst or snc_router_tb.dut.u_map1.u_sram.rst)
+    if (forced && snc_router_tb.dut.u_map0.u_sram.rst !== snc_router_tb.dut.u_map1.u_sram.rst)
+      skewed = 1'b1;
+
+  task automatic compare_copies(input int index);
+    logic [31:0] word [2];
+    word[0] = snc_router_tb.dut.u_map0.u_sram.u_macro.mem[index];
+    word[1] = snc_router_tb.dut.u_map1.u_sram.u_macro.mem[index];
+    $display("map entry %0d after rst_n fell before its write edge: copy 0 0x%h, copy 1 0x%h", index, word[0], word[1]);
+    $display("macro clock pulses while copy 1 took its reset late: %0d on copy 0, %0d on copy 1, shortest %0.3f ns",
+             pulses[0], pulses[1], shortest);
+    if (!skewed)
+      snc_router_tb.fail("the reset of map copy 1 never lagged that of copy 0, so the cut write was not tested");
+    if (word[0] !== word[1])
+      snc_router_tb.fail($sformatf("map copies differ at entry %0d after rst_n fell during its write: copy 0 0x%h, copy 1 0x%h",
+                                   index, word[0], word[1]));
+    snc_router_tb.harness_checks++;
+  endtask
+
+  // MACRO CLOCK PULSES
+  always @(posedge snc_router_tb.dut.u_map0.u_sram.u_macro.clk)
+    rise[0] = $realtime;
+
+  always @(posedge snc_router_tb.dut.u_map1.u_sram.u_macro.clk)
+    rise[1] = $realtime;
+
+  always @(negedge snc_router_tb.dut.u_map0.u_sram.u_macro.clk)
+    check_pulse(0);
+
+  always @(negedge snc_router_tb.dut.u_map1.u_sram.u_macro.clk)
+    check_pulse(1);
+
+  task automatic check_pulse(input int copy);
+    if (forced) begin
+      pulses[copy]++;
+      if ($realtime - rise[copy] < shortest)
+        shortest = $realtime - rise[copy];
+      if ($realtime - rise[copy] < snc_router_tb.period_ns * 0.5 - 0.001)
+        snc_router_tb.fail($sformatf("clock pulse of map copy %0d cut to %0.3f ns", copy, $realtime - rise[copy]));
+    end
+  endtask
+
+  // RECALLS QUEUED AT THE FLUSH EDGE
+  // Read before the edge's updates, so the count is what the queue held at the edge.
+  always @(snc_router_tb.flush_seen) begin
+    int held;
+    held = $countones(snc_router_tb.dut.u_recall.entry_valid) + int'(snc_router_tb.dut.u_recall.out_valid);
+    $display("recall queue at the flush edge (cycle %0d): %0d recalls held", snc_router_tb.flush_edge, held);
+    if (held > 0)
+      snc_router_tb.fail($sformatf("the recall queue held %0d recalls at the edge where rst_n was asserted", held));
+    snc_router_tb.harness_checks++;
+  end
+
+endmodule
diff --git a/tb/snc_router_tb.sv b/tb/snc_router_tb.sv
index 38cf8ad..c4eca45 100644
--- a/tb/snc_router_tb.sv
+++ b/tb/snc_router_tb.sv
@@ -155,6 +155,8 @@ module snc_router_tb;
   int          gen_pool_share;          // permille of requests taken from the pool
   int          gen_core_cluster;        // -1 for any core
   bit          gen_split_banks;         // port 0 on even banks, port 1 on odd ones
+  int          gen_port_bank [2];       // bank of every request of the port, -1 for any
+  bit          gen_updates;             // every request an allocating update
   bit          stream_on [2];           // lookups in the set of stream_line, stream_gap idle cycles apart
   logic [45:0] stream_line [2];
   int          stream_gap;
@@ -195,6 +197,19 @@ module snc_router_tb;
   SeenRecall   rcl_current;
   longint      last_recall_cycle;
 
+  // HARNESS
+  // A harness module may run beside the bench and watch the router from inside, which the
+  // bench itself never does. It marks itself present after time 0, acts on the events below
+  // and reports through fail().
+  bit          harness_present;
+  int          harness_checks;
+  event        map_cut_begin;           // copy 1 of the map takes its reset late from here
+  event        map_cut_end;
+  bit          map_write_next;          // the map write edge ends the current cycle
+  int          map_cut_index;
+  event        flush_seen;
+  longint      flush_edge;
+
   function automatic void fail(string text);
     model.time_ns = $realtime;
     model.now = cycle;
@@ -235,8 +250,12 @@ module snc_router_tb;
       line = line_in_bank(line, gen_bank, model.banks);
     if (gen_split_banks)
       line = line_in_bank(line, 2 * $urandom_range((model.banks - 1 - port) / 2) + port, model.banks);
+    if (gen_port_bank[port] >= 0)
+      line = line_in_bank(line, gen_port_bank[port], model.banks);
     if (gen_pool.size() > 0 && $urandom_range(999) < gen_pool_share)
       line = gen_pool[$urandom_range(gen_pool.size() - 1)];
+    if (gen_updates)
+      return flat_update_of(line, -1, $urandom_range(999) < gen_unique);
     s.addr = {line, addr[5:0]};
     s.core = 5'($urandom);
     if (gen_core_cluster >= 0)
@@ -763,6 +782,21 @@ module snc_router_tb;
       gen_rate[1] = 0;
       gen_pool.delete();
       gen_pool_share = 0;
+      gen_updates = 0;
+      gen_port_bank = '{-1, -1};
+    endtask
+
+    // Waits until every offered request has been decided and its decision accepted, whatever
+    // the recall port does.
+    task automatic wait_decided();
+      bit decided;
+      decided = 0;
+      while (!decided) begin
+        @(posedge clk);
+        decided = script0.size() == 0 && script1.size() == 0 && !have_next[0] && !have_next[1] &&
+                  !req_valid[0] && !req_valid[1] && model.outstanding(0) == 0 && model.outstanding(1) == 0 &&
+                  accepted_total[0] == handed_over[0] && accepted_total[1] == handed_over[1];
+      end
     endtask
 
     // Loops in these tasks that wait on a clock end by a flag, not by break, because Verilator
@@ -999,6 +1033,10 @@ module snc_router_tb;
     task automatic assert_clk_reset();
       @(posedge clk);
       #(period_ns * (0.2 + 0.6 * $urandom_range(100) / 100.0));
+      drop_clk_reset();
+    endtask
+
+    task automatic drop_clk_reset();
       rst_n = 1'b0;
       #(period_ns * 0.05);
       if (req_ready[0] !== 1'b0 || req_ready[1] !== 1'b0 || dec_valid[0] !== 1'b0 || dec_valid[1] !== 1'b0 || rcl_valid !== 1'b0)
@@ -1477,156 +1515,313 @@ module snc_router_tb;
       end
     endtask
 
-    // Cycles after from that lack a port 0 decision, in a stream that has one in every cycle
-    function automatic void port0_gaps(longint from, longint to, ref longint gaps[$]);
+    // Cycles from first to last without a port 0 decision, in a stream that has one in every cycle
+    function automatic void port0_holes(longint first, longint last, ref longint holes[$]);
       bit seen [longint];
-      gaps.delete();
-      for (int i = decision_log.size() - 1; i >= 0 && decision_log[i].t_first > from; i--)
+      holes.delete();
+      for (int i = decision_log.size() - 1; i >= 0 && decision_log[i].t_first >= first; i--)
         if (decision_log[i].port == 0)
           seen[decision_log[i].t_first] = 1;
-      for (longint c = from + 1; c < to; c++)
-        if (!seen.exists(c) && seen.exists(c - 1))
-          gaps.push_back(c);
+      for (longint c = first; c <= last; c++)
+        if (!seen.exists(c))
+          holes.push_back(c);
     endfunction
 
-    // Requests the stimulus so that the port accepts it at cycle target. The port must take
-    // a request in every cycle before, or be idle.
-    task automatic place(input int port, input stimulus_t s, input longint target, output Request r);
+    // Compares the holes of port 0 from first to last with the hash cycles expected to hold it,
+    // whose decisions are missing eight cycles later.
+    function automatic bit holds_match(longint first, longint last, longint held[$], longint base, output string seen);
+      longint holes[$];
+      bit wanted [longint];
+      bit match;
+      port0_holes(first, last, holes);
+      foreach (held[i])
+        wanted[held[i] + 8] = 1;
+      match = holes.size() == held.size();
+      seen = "";
+      foreach (holes[i]) begin
+        if (!wanted.exists(holes[i]))
+          match = 0;
+        seen = {seen, $sformatf(" %0d", holes[i] - 8 - base)};
+      end
+      if (holes.size() == 0)
+        seen = " none";
+      return match;
+    endfunction
+
+    // Hash cycle of the last walker read that held port 0 from first to last, NEVER for none
+    function automatic longint last_read_of(longint first, longint last);
+      longint holes[$];
+      longint found;
+      port0_holes(first, last, holes);
+      found = NEVER;
+      foreach (holes[i])
+        if (i + 1 < holes.size() && holes[i + 1] == holes[i] + 3)
+          found = holes[i] - 8;
+      return found;
+    endfunction
+
+    // Requests the stimuli back to back so that the port accepts the first at cycle target.
+    // The port must take a request in every cycle before, or be idle.
+    task automatic place(input int port, input stimulus_t s[$], input longint target, output Request r[$]);
       Request pending[$];
       while (cycle < target - 1)
         @(negedge clk);
-      if (port == 0)
-        script0.push_front(s);
-      else
-        script1.push_front(s);
-      while (cycle < target + 2)
+      for (int k = s.size() - 1; k >= 0; k--)
+        if (port == 0)
+          script0.push_front(s[k]);
+        else
+          script1.push_front(s[k]);
+      while (cycle < target + s.size() + 1)
         @(negedge clk);
-      r = null;
+      r.delete();
       pending = (port == 0) ? model.pending0 : model.pending1;
-      foreach (pending[i])
-        if (pending[i].addr == s.addr)
-          r = pending[i];
-      if (r == null || r.t_accept != target)
-        fail($sformatf("the request of port %0d for 0x%h was not accepted at cycle %0d", port, s.addr, target));
-    endtask
-
-    // The recall queue is held full and freed one or three entries at a time, while port 0
-    // looks up bank 6 and port 1 bank 7 in every cycle. Each free entry then takes one walker
-    // read, the other banks first, and the read of bank 6 is forced. Port 0 is held for it,
-    // so its decisions skip a cycle at a fixed distance from the recall accepted. Once that
-    // distance is known, the bank 6 entry of a set after a regular one gets a trial:
-    //  - an allocating request of port 1 to bank 0 in the hash cycle of the forced read, which
-    //    must take the entry and leave at once, since the walker holds only the port on its bank
-    //  - three entries and an update of port 0 three cycles earlier, whose write slot lets the
-    //    read of bank 7 go first. Bank 6 keeps its refusals and must take the next slot.
+      foreach (s[k]) begin
+        Request found;
+        found = null;
+        foreach (pending[i])
+          if (pending[i].addr == s[k].addr)
+            found = pending[i];
+        if (found == null || found.t_accept != target + k)
+          fail($sformatf("the request of port %0d for 0x%h was not accepted at cycle %0d", port, s[k].addr, target + k));
+        r.push_back(found);
+      end
+    endtask
+
+    // Port 0 looks up the last bank in every cycle, so the walker reads that bank only when
+    // forced. Each such read holds port 0 in its hash cycle and in its write slot three cycles
+    // later, and the decision missing eight cycles after each hold shows the read.
+    //  - Outside a walk, an allocating request that waits at a full queue gives the lag from a
+    //    recall accepted to the first grant that the freed entry can serve.
+    //  - With rcl_ready low the walk fills the queue, and entries are freed one at a time.
+    //    When the busy bank is the last unread bank of its set, refused only while no entry
+    //    was free, its read must take the next freed entry after that same lag, also while
+    //    an allocating request of port 1 waits for it.
+    //  - With rcl_ready high the busy bank is read every 32 cycles (16 of pace, 16 refused).
+    //    Updates of port 0 in the three cycles before its forced read reserve write slots,
+    //    and the read takes the first slot that none of them holds.
     task automatic walk_at_full_recall_queue();
-      int offset;
-      int since;
-      int sets;
-      int met [2];
+      int busy;
+      int reads;
+      int holes_seen;
       int trials;
-      logic [45:0] allocated;
-      logic [45:0] updated;
-      offset = -1;
-      since = -1;
-      sets = 0;
-      met = '{0, 0};
-      trials = 0;
-      allocated = line_at(0, 0);
-      updated = line_at(6, 0);
+      longint lag;
+      longint freed;
+      longint started;
+      longint observed;
+      longint last_read;
+      longint holes[$];
+      longint held[$];
+      stimulus_t s[$];
+      Request r[$];
+      string seen;
+      started = cycle;
+      busy = model.banks - 1;
       track_first_sets(16);
+
+      // lag of a freed entry, with displacements from the tracked sets
+      rcl_ready_share = 0;
+      for (int k = 0; k < 16; k++)
+        offer(1, flat_update_of(line_at(k % model.banks, k / model.banks), -1, 0));
+      cycles(40);
+      s.delete();
+      s.push_back(flat_update_of(line_at(0, 20), -1, 0));
+      place(1, s, cycle + 3, r);
+      cycles(20);
+      free_entries(1, freed);
+      cycles(12);
+      lag = r[0].t_dec_first - 8 - freed;
+      if (freed == NEVER || r[0].t_dec_first == NEVER || lag < 1) begin
+        fail($sformatf("an allocating request held at a full recall queue was granted at %0s, the recall was accepted at %0d",
+                       r[0].t_dec_first == NEVER ? "no cycle" : $sformatf("cycle %0d", r[0].t_dec_first - 8), freed));
+        lag = 1;
+      end
+      rcl_ready_share = 1000;
+      wait_quiet();
+
+      // walk at a full queue
       rcl_ready_share = 0;
       gen_kind = GEN_BANK;
-      gen_bank = 6;
+      gen_bank = busy;
       gen_alloc = 0;
       gen_rate[0] = 1000;
       gen_rate[1] = 0;
-      stream_line[1] = line_at(7, 200);
-      stream_gap = 0;
-      stream_on[1] = 1;
       cycles(20);
+      observed = cycle;
       reg_write(REG_CTRL, 32'h1);
-      cycles(300);
-
-      for (int pulse = 0; pulse < 8 * model.banks && (met[0] == 0 || met[1] == 0) && model.errors == 0; pulse++) begin
-        longint freed;
-        longint gaps[$];
-        longint target;
-        int kind;
-        Request r;
-        kind = (sets >= 1 && offset >= 0 && since == model.banks - 1) ? 1 + trials % 2 : 0;
-        free_entries(kind == 2 ? 3 : 1, freed);
+      cycles(150);
+      port0_holes(observed, cycle - 2, holes);
+      holes_seen = holes.size();
+      observed = cycle - 2;
+      reads = 16;
+      trials = 0;
+      // Each freed entry takes one walker read, so with the queue full the reads so far are the
+      // recalls accepted and sixteen more. The busy bank is alone when the other reads of the
+      // current set are done and the holes of port 0 show none of them in the busy bank.
+      for (int pulse = 0; pulse < 4 * model.banks && trials < 2; pulse++) begin
+        bit alone;
+        alone = reads % model.banks == model.banks - 1 && holes_seen / 2 == reads / model.banks;
+        r.delete();
+        if (alone && trials == 1) begin
+          s.delete();
+          s.push_back(flat_update_of(line_at(0, 21), -1, 0));
+          place(1, s, cycle + 3, r);
+          cycles(8);
+        end
+        free_entries(1, freed);
         if (freed == NEVER) begin
           fail("no recall was accepted while rcl_ready was high");
-          continue;
-        end
-
-        // port 1 allocates for the hash cycle of the forced read
-        r = null;
-        if (kind == 1) begin
-          stimulus_t s;
-          s = flat_update_of(allocated, 1, 0);
-          target = freed + offset - 9;
-          place(1, s, target, r);
+          freed = cycle - 2;
         end
-
-        // port 0 updates three cycles before it
-        if (kind == 2) begin
-          stimulus_t s;
-          s = flat_update_of(updated, 1, 0);
-          target = freed + offset - 12;
-          place(0, s, target, r);
-        end
-
-        while (cycle < freed + 82)
+        while (cycle < freed + (alone ? 50 : 24))
           cycles(1);
-        port0_gaps(freed, freed + 80, gaps);
-        if (kind == 1 && r != null) begin
-          longint left;
-          bit reported;
-          left = (r.t_dec_first == NEVER) ? NEVER : r.t_dec_first - 8;
-          if (left == target + 1)
-            met[0]++;
-          reported = 0;
-          foreach (gaps[i])
-            if (!reported && gaps[i] - 8 > target && gaps[i] - 8 < left) begin
-              fail($sformatf("a forced walker read of bank 6 at cycle %0d took the last free recall entry while an allocating request of port 1 to bank 0 waited from cycle %0d",
-                             gaps[i] - 8, target + 1));
-              reported = 1;
-            end
-        end
-        if (kind == 2 && r != null) begin
-          longint late;
-          met[1]++;
-          late = NEVER;
-          foreach (gaps[i])
-            if (late == NEVER && gaps[i] > freed + offset + 5)
-              late = gaps[i];
-          if (gaps.size() == 0 || late != NEVER)
-            fail($sformatf("bank 6, refused from the recall accepted at cycle %0d, was read %0s, more than the two write slots that a forced read may meet allow",
-                           freed, (late == NEVER) ? "later" : $sformatf("%0d cycles after its 16th refusal", late - freed - offset)));
-        end
-        if (kind != 0)
+        if (alone) begin
+          held.delete();
+          held.push_back(freed + lag);
+          held.push_back(freed + lag + 3);
+          if (!holds_match(freed, freed + 48, held, freed, seen))
+            fail($sformatf("bank %0d, refused while no recall entry was free, held port 0 at cycles%0s after the recall accepted at cycle %0d, expected %0d and %0d",
+                           busy, seen, freed, lag, lag + 3));
+          if (r.size() > 0 && r[0].t_dec_first != NEVER)
+            fail($sformatf("an allocating request of port 1 was granted at cycle %0d, %0s the recall entry freed at cycle %0d while the walker wanted a read",
+                           r[0].t_dec_first - 8, r[0].t_dec_first - 8 > freed ? "taking" : "before", freed));
           trials++;
+        end
+        port0_holes(observed + 1, cycle - 2, holes);
+        holes_seen += holes.size();
+        observed = cycle - 2;
+        reads++;
+      end
+      if (trials < 2)
+        fail($sformatf("bank %0d was the last unread bank of its set at a full recall queue in %0d sets only", busy, trials));
 
-        // a set is regular when the read of bank 6 takes the entry of every N-th pulse
-        if (gaps.size() > 0) begin
-          if (offset < 0)
-            offset = int'(gaps[0] - freed);
-          sets = (since == model.banks - 1 && kind == 0) ? sets + 1 : 0;
-          since = 0;
-        end else if (since >= 0)
-          since++;
-      end
-      $display("forced reads of bank 6 at a full recall queue, %0d cycles after a recall: %0d met by an allocating request of port 1, %0d by a write slot of port 0",
-               offset, met[0], met[1]);
-      if ((met[0] == 0 || met[1] == 0) && model.errors == 0)
-        fail("no forced read of bank 6 at a full recall queue met a request of port 1 or a write slot of port 0");
-      stream_on[1] = 0;
+      // write slots before a forced read
+      rcl_ready_share = 1000;
+      cycles(100);
+      last_read = last_read_of(cycle - 70, cycle - 2);
+      if (last_read == NEVER) begin
+        fail($sformatf("bank %0d was not read in 70 cycles of lookups with recall entries free", busy));
+        last_read = cycle;
+      end
+      for (int pattern = 0; pattern < 8; pattern++) begin
+        longint forced;
+        longint read;
+        string updates;
+        forced = last_read + 32;
+        while (forced - 6 < cycle)
+          forced += 32;
+        read = forced + 3;
+        for (int k = 2; k >= 0; k--)
+          if (!pattern[k])
+            read = forced + k;
+        s.delete();
+        held.delete();
+        updates = "";
+        for (int k = 0; k < 3; k++)
+          if (pattern[k]) begin
+            s.push_back(flat_update_of(line_at(busy, 24 + k), -1, 0));
+            held.push_back(forced + k);
+            updates = {updates, $sformatf(" %0d", k - 3)};
+          end else
+            s.push_back(lookup_of(line_at(busy, 24 + k)));
+        held.push_back(read);
+        held.push_back(read + 3);
+        place(0, s, forced - 4, r);
+        while (cycle < forced + 24)
+          cycles(1);
+        if (!holds_match(forced - 4, forced + 20, held, forced, seen)) begin
+          fail($sformatf("bank %0d, with updates granted at cycles%0s of its forced read, held port 0 at cycles%0s, expected its read at %0d",
+                         busy, pattern == 0 ? " none" : updates, seen, read - forced));
+          last_read = last_read_of(forced - 4, cycle - 2);
+          if (last_read == NEVER)
+            last_read = cycle;
+        end else
+          last_read = read;
+      end
+      $display("forced reads of bank %0d: %0d at a full recall queue and 8 after write slots, lag of a freed entry %0d, %0d cycles",
+               busy, trials, lag, cycle - started);
       stop_traffic();
       rcl_ready_share = 1000;
     endtask
 
+    // WALKS UNDER ALLOCATING TRAFFIC
+    // Allocating updates to random lines in every cycle keep the shadow full, so nearly every
+    // update displaces a line, and the recall queue full. A mode switch under that traffic must
+    // still end its walk within 256 x (34 + N) cycles with rcl_ready high. STATUS is read back to
+    // back: the walk lasts at least from the end of the first read that shows it to the start of
+    // the last one.
+    task automatic walk_under_allocation(input int ports, input int fill);
+      logic [31:0] status;
+      bit error;
+      longint lo;
+      longint hi;
+      longint start;
+      longint began;
+      longint last_seen;
+      longint stalls_before;
+      longint bound;
+      longint took;
+      longint accepted_before;
+      bit started;
+      bit finished;
+      bit overran;
+      string senders;
+      if (ports == 2)
+        senders = "both ports";
+      else
+        senders = "port 0 alone";
+      rcl_ready_share = 1000;
+      dec_ready_share[0] = 1000;
+      dec_ready_share[1] = 1000;
+      gen_kind = GEN_UNIFORM;
+      gen_updates = 1;
+      gen_unique = 300;
+      gen_rate[0] = 1000;
+      gen_rate[1] = 1000;
+      cycles(fill);
+      gen_rate[1] = (ports == 2) ? 1000 : 0;
+      cycles(200);
+
+      stalls_before = recall_stalls;
+      bound = 256 * (34 + model.banks);
+      reg_write(REG_CTRL, model.mode_written ? 32'h1 : 32'h3);
+      start = cycle;
+      began = start;
+      last_seen = start;
+      accepted_before = accepted_total[0] + accepted_total[1];
+      started = 0;
+      finished = 0;
+      overran = 0;
+      while (!finished) begin
+        ahb_access(0, REG_STATUS, 32'h0, 3'd2, status, error, lo, hi);
+        if (error)
+          fail("STATUS read got ERROR during a walk");
+        else
+          model.status_seen(status, lo, hi);
+        if (!error && status[1]) begin
+          if (!started)
+            began = hi;
+          started = 1;
+          last_seen = lo;
+        end else if (!error && started && !status[12])
+          finished = 1;
+        if (!finished && cycle - start > bound + 1000) begin
+          fail($sformatf("walk under allocating traffic from %s still running %0d cycles after the mode switch, the bound is %0d",
+                         senders, cycle - start, bound));
+          finished = 1;
+          overran = 1;
+        end
+      end
+      $display("walk under allocating traffic from %s: at least %0d cycles (bound %0d), %0.3f requests per cycle",
+               senders, last_seen - began, bound,
+               real'(accepted_total[0] + accepted_total[1] - accepted_before) / real'(cycle - start));
+      if (!overran && last_seen - began > bound + recall_stalls - stalls_before)
+        fail($sformatf("walk under allocating traffic from %s took at least %0d cycles, the bound is %0d",
+                       senders, last_seen - began, bound + recall_stalls - stalls_before));
+      stop_traffic();
+      wait_walks(bound, took);
+      settle();
+    endtask
+
     task automatic test_walks();
       longint took;
       longint stalls_before;
@@ -1761,6 +1956,8 @@ module snc_router_tb;
       wait_walks(1000, took);
       walk_at_full_recall_queue();
       wait_walks(256 * (34 + model.banks), took);
+      walk_under_allocation(2, 6000);
+      walk_under_allocation(1, 3000);
       finish_run();
     endtask
 
@@ -1855,6 +2052,45 @@ module snc_router_tb;
       finish_run();
     endtask
 
+    // TWO BANKS AT A FULL RECALL QUEUE
+    // Each port sends allocating updates to random lines of its own bank in every cycle. Once
+    // both banks are full nearly every update displaces, so the recall queue stays full and its
+    // last free entry is contested by both ports. The tie rule hands that entry to the port
+    // that lost the last tie, so each port must get at least a quarter of the decisions in
+    // every window of 1,000 cycles.
+    task automatic two_bank_allocation();
+      longint counted [2];
+      longint got [2];
+      int bank [2];
+      bank[0] = $urandom_range(model.banks - 1);
+      bank[1] = (bank[0] + 1 + $urandom_range(model.banks - 2)) % model.banks;
+      rcl_ready_share = 1000;
+      dec_ready_share[0] = 1000;
+      dec_ready_share[1] = 1000;
+      gen_kind = GEN_UNIFORM;
+      gen_split_banks = 0;
+      gen_updates = 1;
+      gen_unique = 300;
+      gen_port_bank = bank;
+      gen_rate[0] = 1000;
+      gen_rate[1] = 1000;
+      cycles(3000);
+      for (int window = 0; window < 3; window++) begin
+        counted = handed_over;
+        cycles(1000);
+        for (int p = 0; p < 2; p++)
+          got[p] = handed_over[p] - counted[p];
+        $display("allocating updates to banks %0d and %0d, cycles %0d to %0d: %0d and %0d decisions",
+                 bank[0], bank[1], cycle - 1000, cycle, got[0], got[1]);
+        for (int p = 0; p < 2; p++)
+          if (got[p] == 0 || 4 * got[p] < got[0] + got[1])
+            fail($sformatf("port %0d, allocating in bank %0d, got %0d of %0d decisions in 1,000 cycles at a full recall queue",
+                           p, bank[p], got[p], got[0] + got[1]));
+      end
+      stop_traffic();
+      settle();
+    endtask
+
     // BACK-PRESSURE
     task automatic test_backpressure();
       start_router(0, MAP_FLAT);
@@ -1938,6 +2174,9 @@ module snc_router_tb;
         rcl_ready_share = $urandom_range(200, 1000);
         cycles(250);
       end
+      settle();
+      gen_split_banks = 0;
+      two_bank_allocation();
       finish_run();
     endtask
 
@@ -3493,6 +3732,163 @@ module snc_router_tb;
       hresetn = 1'b0;
     endtask
 
+    // FLUSH BEFORE RST_N ALONE
+    // The flush of the integration notes after traffic that has filled the recall queue: requests
+    // stopped and every decision accepted, a mode switch, STATUS read until it shows neither the
+    // mode trigger nor a walk, and rst_n asserted just after the first edge with rcl_valid low.
+    // Every recall that the model expects must have been accepted by that edge. With stall set,
+    // rcl_ready is low at random during the walk, so the queue is still full when STATUS shows
+    // the walk done, and high from then on.
+    task automatic flush_before_reset(input bit stall);
+      logic [31:0] status;
+      longint start;
+      longint walk_done;
+      int walk_recalls;
+      int missing;
+      bit finished;
+      bit low;
+      string how;
+      if (stall)
+        how = "low at random during the walk";
+      else
+        how = "high throughout";
+      rcl_ready_share = 1000;
+      dec_ready_share[0] = 1000;
+      dec_ready_share[1] = 1000;
+      gen_kind = GEN_UNIFORM;
+      gen_updates = 1;
+      gen_unique = 300;
+      gen_rate[0] = 1000;
+      gen_rate[1] = 1000;
+      cycles(3000);
+      stop_traffic();
+      wait_decided();
+
+      walk_recalls = model.walk_recalls_seen;
+      reg_write(REG_CTRL, model.mode_written ? 32'h1 : 32'h3);
+      if (stall)
+        rcl_ready_share = 300;
+      start = cycle;
+      finished = 0;
+      while (!finished) begin
+        poll_status(status);
+        if (!status[12] && !status[1])
+          finished = 1;
+        else if (cycle - start > 256 * (34 + model.banks) + 1000) begin
+          fail($sformatf("flush walk still running %0d cycles after the mode switch (STATUS 0x%h)", cycle - start, status));
+          finished = 1;
+        end
+      end
+      walk_done = cycle;
+      rcl_ready_share = 1000;
+
+      low = 0;
+      while (!low) begin
+        @(posedge clk);
+        low = rcl_valid !== 1'b1;
+      end
+      flush_edge = cycle;
+      -> flush_seen;
+
+      // The port shows nothing more before rst_n, so the model may close the walk now.
+      #(period_ns * 0.05);
+      model.now = cycle + 16;
+      model.step();
+      missing = model.recalls_missing();
+      model.now = cycle;
+      model.drain();
+      $display("flush before rst_n with rcl_ready %s: %0d walk recalls accepted, rcl_valid low %0d cycles after STATUS showed the walk done",
+               how, model.walk_recalls_seen - walk_recalls, flush_edge - walk_done);
+      if (missing > 0)
+        fail($sformatf("rst_n asserted at the first edge with rcl_valid low after the flush walk, with %0d recalls still to send",
+                       missing));
+      #(period_ns * 0.05);
+      drop_clk_reset();
+      cycles(10);
+      release_clk_reset();
+      wait_init();
+      reg_write(REG_CTRL, 32'h1);
+    endtask
+
+    // MAP WRITE CUT BY RST_N
+    // rst_n falls just before the edge that writes a map entry. Both copies must then hold the
+    // same entry, old or new: the read-back from copy 0 is one of them, and requests on both
+    // ports are routed by it. A harness beside the bench finds that edge, delays the reset of
+    // copy 1 past it and compares the copies. Without the harness the fall is placed at a few
+    // distances from the address phase.
+    task automatic map_write_cut_by_reset();
+      int rounds;
+      rounds = harness_present ? 1 : 6;
+      for (int round = 0; round < rounds; round++) begin
+        int index;
+        int checks_before;
+        logic [31:0] old_entry;
+        logic [31:0] written;
+        logic [31:0] stored;
+        logic [31:0] data;
+        bit error;
+        longint lo;
+        longint hi;
+        index = $urandom_range(255);
+        old_entry = model.map_word(index);
+        while (!old_entry[13]) begin
+          index = (index + 1) % 256;
+          old_entry = model.map_word(index);
+        end
+        written = map_entry((old_entry[1:0] + 1 + $urandom_range(2)) % 4, (old_entry[4:2] + 1) % 8, $urandom_range(1, 255), 1);
+        stored = map_stored(written, model.parity_flip);
+        checks_before = harness_checks;
+        map_cut_index = index;
+        map_write_next = 0;
+        -> map_cut_begin;
+        fork
+          begin
+            ahb_access(1, REG_MAP + 12'(4 * index), written, 3'd2, data, error, lo, hi);
+            if (!error)
+              fail($sformatf("write of MAP[%0d] cut by rst_n completed with OKAY", index));
+          end
+          begin
+            if (harness_present)
+              wait (map_write_next);
+            else begin
+              wait (ahb_state == 1);
+              @(posedge hclk);
+              cycles(4 + round);
+              #(period_ns * 0.1);
+            end
+            #(period_ns * 0.8);
+            drop_clk_reset();
+          end
+        join
+        cycles(6);
+        -> map_cut_end;
+        cycles(4);
+        release_clk_reset();
+        wait_init();
+        if (harness_present && harness_checks == checks_before)
+          fail("the harness compared no map copies");
+
+        reg_read(REG_MAP + 12'(4 * index), data);
+        $display("MAP[%0d] reads 0x%h after rst_n cut its write (old 0x%h, new 0x%h)", index, data, old_entry, stored);
+        if (data !== old_entry && data !== stored)
+          fail($sformatf("MAP[%0d] reads 0x%h after rst_n cut its write, neither the old 0x%h nor the new 0x%h",
+                         index, data, old_entry, stored));
+        model.map[index] = data;
+        model.map_known[index] = 1;
+        reg_write(REG_CTRL, 32'h1);
+        gen_kind = GEN_REGIONS;
+        gen_regions.delete();
+        gen_regions.push_back(index);
+        gen_alloc = 0;
+        gen_rate[0] = 1000;
+        gen_rate[1] = 1000;
+        cycles(100);
+        stop_traffic();
+        wait_quiet();
+        gen_kind = GEN_UNIFORM;
+      end
+    endtask
+
     task automatic test_resets();
       logic [31:0] data;
       logic [31:0] saved_map [8];
@@ -3501,6 +3897,11 @@ module snc_router_tb;
       longint hi;
       logic [45:0] logged_line;
       start_router(0, MAP_RANDOM);
+      if ($test$plusargs("harness") && !harness_present)
+        fail("+harness given, but no harness runs beside the bench");
+      flush_before_reset(0);
+      flush_before_reset(1);
+      map_write_cut_by_reset();
 
       // an error in the log before rst_n
       logged_line = line_at($urandom_range(model.banks - 1), $urandom_range(1, 255));
@@ -3765,7 +4166,12 @@ module snc_router_tb;
     gen_pool_share = 0;
     gen_core_cluster = -1;
     gen_split_banks = 0;
+    gen_port_bank = '{-1, -1};
+    gen_updates = 0;
     enable_maybe = 0;
+    harness_present = 0;
+    harness_checks = 0;
+    map_write_next = 0;
     ties_checked = 0;
     walk_follow = 0;
     fallback_toggles = 0;
diff --git a/tb/snc_tb_pkg.sv b/tb/snc_tb_pkg.sv
index 6977ceb..49e000f 100644
--- a/tb/snc_tb_pkg.sv
+++ b/tb/snc_tb_pkg.sv
@@ -1895,6 +1895,22 @@ package snc_tb_pkg;
       end
     endfunction
 
+    // Recalls that every state of a set still expects and the port has not shown
+    function int recalls_missing();
+      int missing;
+      missing = 0;
+      foreach (sets[id]) begin
+        int least;
+        least = -1;
+        foreach (sets[id].hyps[i])
+          if (least < 0 || sets[id].hyps[i].recalls.size() - sets[id].seen.size() < least)
+            least = sets[id].hyps[i].recalls.size() - sets[id].seen.size();
+        if (least > 0 && !sets[id].unjudged)
+          missing += least;
+      end
+      return missing;
+    endfunction
+
     // LOOKUPS FOR TESTS
     function bit entry_of(logic [45:0] line, output entry_t e);
       SetModel s;
