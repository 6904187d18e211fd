diff --git a/rtl/snc_egress.sv b/rtl/snc_egress.sv
index 014f61f..5c6d948 100644
--- a/rtl/snc_egress.sv
+++ b/rtl/snc_egress.sv
@@ -76,14 +76,15 @@ module snc_egress
 
   logic             out_valid;
   logic             out_blocked;
+  logic [ARRAY_DEPTH:0] out_blockers;
+  logic [ARRAY_DEPTH:0] out_loaded;
   logic [WIDTH-1:0] out_word;
 
   logic [3:0]       queued;
   logic [LINE_WIDTH-1:0] join_line;
   logic [ARRAY_DEPTH:0]  join_blockers;
   logic [ARRAY_DEPTH:0]  blockers [ARRAY_DEPTH];
-  logic                  head_blocked;
-  logic                  head_waits;
+  logic [ARRAY_DEPTH:0]  head_blockers;
   logic [WIDTH-1:0]      head_word;
 
   // CREDITS
@@ -161,20 +162,20 @@ module snc_egress
   end
 
   always_comb begin
-    head_blocked = 1'b0;
-    head_waits = 1'b0;
+    head_blockers = '0;
     head_word = '0;
     for (int i = 0; i < ARRAY_DEPTH; i++) begin
       if (read_pointer == 4'(i)) begin
-        head_blocked = |blockers[i][ARRAY_DEPTH-1:0];
-        head_waits = blockers[i][ARRAY_DEPTH];
+        head_blockers = blockers[i];
         head_word = array_word[i];
       end
     end
   end
 
   // DECISION QUEUE
-  assign array_pop = (array_count != 4'd0) & ~head_blocked & ~out_blocked & (~out_valid | dec_ready);
+  // The head moves up to the output register even while it waits, so the array
+  // and the output register hold all ten decisions that the credits allow.
+  assign array_pop = (array_count != 4'd0) & ~out_blocked & (~out_valid | dec_ready);
 
   always_ff @(posedge gated_clk) begin
     if (rst) begin
@@ -232,13 +233,20 @@ module snc_egress
   end
 
   // OUTPUT REGISTER
-  // A decision whose last blocker is the other port's output register moves
-  // up and waits here with dec_valid low. It then leaves on the edge after
-  // that decision is accepted, as it would from a free pipeline, and dec_ready
-  // of the other port stays off the queue pop.
+  // A decision that still waits for older decisions on its line at the other
+  // port moves up and waits here with dec_valid low, its mask following them.
+  // It then leaves on the edge after the last of them is accepted, as it would
+  // from a free pipeline, and dec_ready of the other port stays off the queue
+  // pop.
+  assign out_loaded = array_pop ? head_blockers : out_blockers;
+
+  // The wait flag is registered beside the mask, so dec_valid keeps its one
+  // flop. It equals the OR of the followed mask, since a bit that the other
+  // port pops moves to the top bit and only an accept clears it.
   always_ff @(posedge gated_clk) begin
     if (rst) begin
       out_valid <= 1'b0;
+      out_blockers <= '0;
       out_blocked <= 1'b0;
     end else begin
       if (array_pop) begin
@@ -246,7 +254,8 @@ module snc_egress
       end else if (dec_ready & ~out_blocked) begin
         out_valid <= 1'b0;
       end
-      out_blocked <= (array_pop ? head_waits : out_blocked) & ~other_fire;
+      out_blockers <= follow(out_loaded);
+      out_blocked <= (|out_loaded[ARRAY_DEPTH-1:0]) | (out_loaded[ARRAY_DEPTH] & ~other_fire);
     end
   end
 
