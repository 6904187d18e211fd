// Recall engine: walk triggers, walker, recall queue with reservations and the recall port.
module snc_recall
  import snc_pkg::*;
#(
  parameter int SHADOW_BANKS = 8
) (
  input  logic                          clk,
  input  logic                          gated_clk,
  input  logic                          rst,
  input  logic                          port_enable,

  input  logic                          init_done,
  input  logic                          mode_trigger,
  input  logic [3:0]                    cluster_trigger,
  output logic                          walk_active,
  output logic                          walk_start,
  output logic                          pending_mode,
  output logic [3:0]                    pending_cluster,

  output logic [SHADOW_BANKS-1:0]       walker_want,
  output logic [SHADOW_BANKS-1:0]       walker_force,
  output logic [7:0]                    walker_set,
  input  logic [SHADOW_BANKS-1:0]       walker_grant,
  output logic                          walk_mode,
  output logic [3:0]                    walk_clusters,

  input  logic [1:0]                    slot_grant,
  input  logic [1:0]                    slot_allocates,
  output logic [4:0]                    recall_free,

  input  logic [2*SHADOW_BANKS-1:0]     bank_op_source,
  input  logic [SHADOW_BANKS-1:0]       bank_push_valid,
  input  logic [LINE_WIDTH*SHADOW_BANKS-1:0] bank_push_line,
  input  logic [4*SHADOW_BANKS-1:0]     bank_push_owners,
  input  logic [2*SHADOW_BANKS-1:0]     bank_push_cause,
  input  logic [SHADOW_BANKS-1:0]       bank_sec,
  input  logic [SHADOW_BANKS-1:0]       bank_ded,
  output logic [3:0]                    sec_increment,
  output logic [3:0]                    ded_increment,

  input  logic [1:0]                    decision_fire,
  input  logic [3:0]                    decisions_queued0,
  input  logic [3:0]                    decisions_queued1,
  input  logic [8:0]                    decision_valid0,
  input  logic [9*LINE_WIDTH-1:0]       decision_lines0,
  input  logic [3:0]                    decision_head0,
  input  logic                          decision_out_valid0,
  input  logic [LINE_WIDTH-1:0]         decision_out_line0,
  input  logic [8:0]                    decision_valid1,
  input  logic [9*LINE_WIDTH-1:0]       decision_lines1,
  input  logic [3:0]                    decision_head1,
  input  logic                          decision_out_valid1,
  input  logic [LINE_WIDTH-1:0]         decision_out_line1,

  input  logic [LINE_WIDTH-1:0]         join_line0,
  input  logic [LINE_WIDTH-1:0]         join_line1,
  output logic [3:0]                    join_owners0,
  output logic [3:0]                    join_owners1,

  output logic                          rcl_valid,
  input  logic                          rcl_ready,
  output logic [ADDR_WIDTH-1:0]         rcl_addr,
  output logic [3:0]                    rcl_owners,
  output logic [1:0]                    rcl_cause,

  output logic                          clock_enable
);

  localparam int ENTRIES = 16;
  localparam int LANES = 3;
  localparam int PACE = 16;
  localparam int REFUSALS = 16;
  localparam int QUIET = 8;
  localparam int DRAIN = 6;

  // TRIGGERS
  logic                    trigger_any;
  logic [3:0]              quiet;
  logic                    enable_q;

  // WALKER
  logic                    walk_reading;
  logic [2:0]              drain;
  logic [SHADOW_BANKS-1:0] bank_done;
  logic [SHADOW_BANKS-1:0] bank_finished;
  logic [3:0]              pace [SHADOW_BANKS];
  logic [4:0]              refused [SHADOW_BANKS];

  // RESERVATIONS
  logic [4:0]              used;
  logic [4:0]              used_next;
  logic [4:0]              used_base;
  logic [4:0]              free_base;
  logic [1:0]              take_count;
  logic [1:0]              takes;
  logic                    walker_take;
  logic [4:0]              port_history [2];
  logic [4:0]              walker_history;
  logic [LANES-1:0]        release_now;

  // PUSH LANES
  logic [LANES-1:0]        gather_valid;
  logic [LINE_WIDTH-1:0]   gather_line [LANES];
  logic [3:0]              gather_owners [LANES];
  logic [1:0]              gather_cause [LANES];
  logic [LANES-1:0]        lane_valid;
  logic [LINE_WIDTH-1:0]   lane_line [LANES];
  logic [3:0]              lane_owners [LANES];
  logic [1:0]              lane_cause [LANES];
  logic [3:0]              lane_wait0 [LANES];
  logic [3:0]              lane_wait1 [LANES];

  // QUEUE
  logic [ENTRIES-1:0]      entry_valid;
  logic [LINE_WIDTH-1:0]   entry_line [ENTRIES];
  logic [3:0]              entry_owners [ENTRIES];
  logic [1:0]              entry_cause [ENTRIES];
  logic [3:0]              entry_wait0 [ENTRIES];
  logic [3:0]              entry_wait1 [ENTRIES];
  logic [3:0]              head;
  logic [3:0]              tail;
  logic [3:0]              slot1;
  logic [3:0]              slot2;
  logic [1:0]              inserted;
  logic                    pop;
  logic                    out_valid;
  logic [LINE_WIDTH-1:0]   out_line;
  logic [3:0]              out_wait0;
  logic [3:0]              out_wait1;
  logic                    blocked0;
  logic                    blocked1;
  logic                    released;
  logic                    sent;

  // WALK TRIGGERS
  // Triggers are pulses from other units and are sampled on the ungated clock.
  // A walk starts eight cycles after the latest one, once every request bound
  // to the old mode has written the shadow.
  assign trigger_any = mode_trigger | (|cluster_trigger);
  assign walk_start = ~walk_active & init_done & (pending_mode | (|pending_cluster))
                    & (quiet == 4'd0) & ~trigger_any;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_mode <= 1'b0;
      pending_cluster <= 4'd0;
      quiet <= 4'd0;
    end else begin
      if (walk_start) begin
        pending_mode <= mode_trigger;
        pending_cluster <= cluster_trigger;
      end else begin
        pending_mode <= pending_mode | mode_trigger;
        pending_cluster <= pending_cluster | cluster_trigger;
      end
      if (trigger_any) begin
        quiet <= 4'(QUIET - 1);
      end else if (quiet != 4'd0) begin
        quiet <= quiet - 4'd1;
      end
    end
  end

  // WALKER
  // Each bank reads the current set once, at most one read in 16 cycles, and
  // only with a free queue entry. After 16 consecutive refused cycles the
  // bank's next slot is forced. A cycle without a request breaks the run.
  // Pace and refusals are read only during a walk and cleared at its start,
  // so they hold between walks.
  for (genvar b = 0; b < SHADOW_BANKS; b++) begin : g_walker
    assign walker_want[b] = walk_reading & ~bank_done[b] & (pace[b] == 4'd0) & (recall_free != 5'd0);
    assign walker_force[b] = walker_want[b] & (refused[b] == 5'(REFUSALS));

    always_ff @(posedge gated_clk) begin
      if (rst | walk_start) begin
        pace[b] <= 4'd0;
        refused[b] <= 5'd0;
      end else if (walker_grant[b]) begin
        pace[b] <= 4'(PACE - 1);
        refused[b] <= 5'd0;
      end else if (walk_reading) begin
        if (pace[b] != 4'd0) begin
          pace[b] <= pace[b] - 4'd1;
        end
        if (!walker_want[b]) begin
          refused[b] <= 5'd0;
        end else if (refused[b] != 5'(REFUSALS)) begin
          refused[b] <= refused[b] + 5'd1;
        end
      end
    end
  end

  assign bank_finished = bank_done | walker_grant;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      walk_active <= 1'b0;
      walk_reading <= 1'b0;
      walker_set <= 8'd0;
      bank_done <= '0;
      drain <= 3'd0;
    end else if (walk_start) begin
      walk_active <= 1'b1;
      walk_reading <= 1'b1;
      walker_set <= 8'd0;
      bank_done <= '0;
    end else if (walk_reading) begin
      if (&bank_finished) begin
        bank_done <= '0;
        walker_set <= walker_set + 8'd1;
        if (walker_set == 8'hff) begin
          walk_reading <= 1'b0;
          drain <= 3'(DRAIN);
        end
      end else begin
        bank_done <= bank_finished;
      end
    end else if (walk_active) begin
      // The match set stays until the last walker read has merged.
      if (drain == 3'd0) begin
        walk_active <= 1'b0;
      end else begin
        drain <= drain - 3'd1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (walk_start) begin
      walk_mode <= pending_mode;
      walk_clusters <= pending_cluster;
    end
  end

  // PUSH LANES
  // Pushes from the banks' merge stages are gathered by source: port 0, port 1
  // and the walker, at most one each in a cycle.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      gather_valid[l] = 1'b0;
      gather_line[l] = '0;
      gather_owners[l] = '0;
      gather_cause[l] = '0;
      for (int b = 0; b < SHADOW_BANKS; b++) begin
        if (bank_push_valid[b] && bank_op_source[2*b +: 2] == 2'(l)) begin
          gather_valid[l] = 1'b1;
          gather_line[l] = gather_line[l] | bank_push_line[LINE_WIDTH*b +: LINE_WIDTH];
          gather_owners[l] = gather_owners[l] | bank_push_owners[4*b +: 4];
          gather_cause[l] = gather_cause[l] | bank_push_cause[2*b +: 2];
        end
      end
    end
  end

  // ERROR EVENTS
  always_comb begin
    sec_increment = 4'd0;
    ded_increment = 4'd0;
    for (int b = 0; b < SHADOW_BANKS; b++) begin
      for (int l = 0; l < LANES; l++) begin
        if (bank_op_source[2*b +: 2] == 2'(l)) begin
          sec_increment[l] = sec_increment[l] | bank_sec[b];
          ded_increment[l] = ded_increment[l] | bank_ded[b];
        end
      end
    end
  end

  // A recall counts the decisions queued before it on each port, and counts
  // them down as they are accepted.
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      lane_valid <= '0;
    end else begin
      lane_valid <= gather_valid;
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    always_ff @(posedge gated_clk) begin
      if (gather_valid[l]) begin
        lane_line[l] <= gather_line[l];
        lane_owners[l] <= gather_owners[l];
        lane_cause[l] <= gather_cause[l];
        lane_wait0[l] <= decisions_queued0;
        lane_wait1[l] <= decisions_queued1;
      end
    end
  end

  // RESERVATIONS
  // A queue entry is reserved by every allocating grant and every walker read,
  // and released at the merge stage when nothing was pushed. The counts run on
  // the ungated clock, so that a grant needs no gate opened ahead of it.
  assign takes = slot_grant & slot_allocates;
  assign walker_take = |walker_grant;
  assign release_now[0] = port_history[0][4] & ~gather_valid[0];
  assign release_now[1] = port_history[1][4] & ~gather_valid[1];
  assign release_now[2] = walker_history[4] & ~gather_valid[2];
  assign sent = rcl_valid & rcl_ready;

  // The grants arrive late in the cycle, so they are added last.
  assign used_base = used - 5'(release_now[0]) - 5'(release_now[1]) - 5'(release_now[2]) - 5'(sent);
  assign free_base = 5'(ENTRIES) - used_base;
  assign take_count = 2'(takes[0]) + 2'(takes[1]) + 2'(walker_take);
  assign used_next = used_base + 5'(take_count);

  always_ff @(posedge clk) begin
    if (rst) begin
      used <= 5'd0;
      recall_free <= 5'(ENTRIES);
      port_history[0] <= 5'd0;
      port_history[1] <= 5'd0;
      walker_history <= 5'd0;
    end else begin
      used <= used_next;
      recall_free <= free_base - 5'(take_count);
      port_history[0] <= {port_history[0][3:0], takes[0]};
      port_history[1] <= {port_history[1][3:0], takes[1]};
      walker_history <= {walker_history[3:0], walker_take};
    end
  end

  // QUEUE
  assign slot1 = tail + 4'(lane_valid[0]);
  assign slot2 = slot1 + 4'(lane_valid[1]);
  assign inserted = 2'(lane_valid[0]) + 2'(lane_valid[1]) + 2'(lane_valid[2]);
  assign pop = entry_valid[head] & (~out_valid | sent);

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic [LANES-1:0] write;

    assign write[0] = lane_valid[0] & (tail == 4'(e));
    assign write[1] = lane_valid[1] & (slot1 == 4'(e));
    assign write[2] = lane_valid[2] & (slot2 == 4'(e));

    always_ff @(posedge gated_clk) begin
      if (rst) begin
        entry_valid[e] <= 1'b0;
      end else if (|write) begin
        entry_valid[e] <= 1'b1;
      end else if (pop && head == 4'(e)) begin
        entry_valid[e] <= 1'b0;
      end
    end

    always_ff @(posedge gated_clk) begin
      for (int l = 0; l < LANES; l++) begin
        if (write[l]) begin
          entry_line[e] <= lane_line[l];
          entry_owners[e] <= lane_owners[l];
          entry_cause[e] <= lane_cause[l];
        end
      end
    end

    always_ff @(posedge gated_clk) begin
      if (|write) begin
        entry_wait0[e] <= count_down(write[0] ? lane_wait0[0] : write[1] ? lane_wait0[1] : lane_wait0[2],
                                     decision_fire[0]);
        entry_wait1[e] <= count_down(write[0] ? lane_wait1[0] : write[1] ? lane_wait1[1] : lane_wait1[2],
                                     decision_fire[1]);
      end else if (entry_valid[e]) begin
        entry_wait0[e] <= count_down(entry_wait0[e], decision_fire[0]);
        entry_wait1[e] <= count_down(entry_wait1[e], decision_fire[1]);
      end
    end
  end

  function automatic logic [3:0] count_down(input logic [3:0] count, input logic fire);
    return (fire && count != 4'd0) ? count - 4'd1 : count;
  endfunction

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      head <= 4'd0;
      tail <= 4'd0;
    end else begin
      tail <= tail + 4'(inserted);
      if (pop) begin
        head <= head + 4'd1;
      end
    end
  end

  // RECALL PORT
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else if (pop) begin
      out_valid <= 1'b1;
    end else if (sent) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (pop) begin
      out_line <= entry_line[head];
      rcl_owners <= entry_owners[head];
      rcl_cause <= entry_cause[head];
      out_wait0 <= count_down(entry_wait0[head], decision_fire[0]);
      out_wait1 <= count_down(entry_wait1[head], decision_fire[1]);
    end else if (out_valid) begin
      out_wait0 <= count_down(out_wait0, decision_fire[0]);
      out_wait1 <= count_down(out_wait1, decision_fire[1]);
    end
  end

  // DECISIONS BEFORE THE RECALL
  // The recall at the port waits while one of the decisions queued before its
  // push, the first out_wait of its port in queue order, is on the same line.
  // The output register of the decision port is first in that order.
  function automatic logic blocked_by(input logic [3:0]              wait_count,
                                      input logic [8:0]              valid,
                                      input logic [9*LINE_WIDTH-1:0] lines,
                                      input logic [3:0]              queue_head,
                                      input logic                    port_valid,
                                      input logic [LINE_WIDTH-1:0]   port_line,
                                      input logic [LINE_WIDTH-1:0]   line);
    logic [3:0] position;
    logic       blocked;
    blocked = port_valid & (port_line == line) & (wait_count != 4'd0);
    for (int i = 0; i < 9; i++) begin
      position = (4'(i) >= queue_head) ? 4'(i) - queue_head : 4'(i) + 4'd9 - queue_head;
      position = position + 4'(port_valid);
      blocked = blocked | (valid[i] & (lines[LINE_WIDTH*i +: LINE_WIDTH] == line) & (position < wait_count));
    end
    return blocked;
  endfunction

  assign blocked0 = blocked_by(out_wait0, decision_valid0, decision_lines0, decision_head0,
                               decision_out_valid0, decision_out_line0, out_line);
  assign blocked1 = blocked_by(out_wait1, decision_valid1, decision_lines1, decision_head1,
                               decision_out_valid1, decision_out_line1, out_line);

  // The order check is registered, so the port is driven from registers. A
  // recall once released stays valid until it is taken.
  always_ff @(posedge gated_clk) begin
    if (rst | pop | sent) begin
      released <= 1'b0;
    end else if (out_valid & ~blocked0 & ~blocked1) begin
      released <= 1'b1;
    end
  end

  // The valid falls at once with rst_n.
  assign rcl_valid = released & port_enable;
  assign rcl_addr = {out_line, 6'd0};

  // QUEUED RECALL COMPARE
  // The line at each port's join stage collects the owners of every recall
  // still in the queue or waiting at the port.
  always_comb begin
    join_owners0 = (out_valid && out_line == join_line0) ? rcl_owners : 4'd0;
    join_owners1 = (out_valid && out_line == join_line1) ? rcl_owners : 4'd0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (entry_valid[e] && entry_line[e] == join_line0) begin
        join_owners0 = join_owners0 | entry_owners[e];
      end
      if (entry_valid[e] && entry_line[e] == join_line1) begin
        join_owners1 = join_owners1 | entry_owners[e];
      end
    end
  end

  // UNIT CLOCK ENABLE
  // The count of entries in use opens the gate from the second cycle after a
  // grant that takes one, before its push reaches the merge stage, and keeps it
  // open until the last one is released. Requests that do not allocate leave
  // the gate shut.
  always_ff @(posedge clk) begin
    if (rst) begin
      enable_q <= 1'b0;
    end else begin
      enable_q <= (used != 5'd0) | walk_active | walk_start | pending_mode | (|pending_cluster);
    end
  end

  assign clock_enable = enable_q | rst;

endmodule
