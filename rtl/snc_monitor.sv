// Slice occupancy counters, cluster sums, fallback flags and fallback dwell.
module snc_monitor (
  input  logic         clk,
  input  logic         gated_clk,
  input  logic         rst,

  input  logic [31:0]  crd_valid,
  input  logic [1:0]   decision_fire,
  input  logic [4:0]   decision_slice0,
  input  logic [4:0]   decision_slice1,
  input  logic [43:0]  threshold,        // 11 bits a cluster

  output logic [3:0]   fallback,
  output logic [3:0]   cluster_trigger,
  output logic [3:0]   dwell_running,
  output logic [255:0] occupancy,        // 8 bits a slice
  output logic [43:0]  cluster_sum,      // 11 bits a cluster

  output logic         clock_enable
);

  localparam int DWELL_CYCLES = 4096;

  logic [31:0] credit_q;
  logic [1:0]  fire_q;
  logic [4:0]  slice0_q;
  logic [4:0]  slice1_q;
  logic        event_q;
  logic        sum_pending;
  logic [3:0]  fallback_seen;
  logic        count_rst;

  // EVENT SAMPLERS
  // Credits and accepted decisions arrive without warning, so they are
  // taken on the ungated clock and counted one cycle later.
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_q <= '0;
      fire_q <= '0;
      slice0_q <= '0;
      slice1_q <= '0;
    end else begin
      credit_q <= crd_valid;
      fire_q <= decision_fire;
      slice0_q <= decision_slice0;
      slice1_q <= decision_slice1;
    end
  end

  assign event_q = (|credit_q) | (|fire_q);

  // COUNTER RESET
  // The counters and sums take the reset a cycle late, from a register of their
  // own. The reset itself reaches their load enables through the test-mode
  // bypass of the reset synchronizer, which carries a timing exception, so
  // synthesis would give them no clock gates. No event is pending in the cycle
  // after a reset ends, so they leave reset with the rest of the unit.
  always_ff @(posedge clk) begin
    count_rst <= rst;
  end

  // OCCUPANCY COUNTERS
  // A counter moves by one step down, one up or two up. The steps that
  // survive saturation are counted for each cluster and added into its sum
  // a cycle later.
  logic [31:0] step_down;
  logic [31:0] step_up;
  logic [31:0] step_up_twice;

  for (genvar s = 0; s < 32; s++) begin : g_slice
    logic [7:0] count;
    logic       hit0;
    logic       hit1;
    logic       empty;
    logic       full;
    logic       nearly_full;

    assign count = occupancy[8*s +: 8];
    assign hit0 = fire_q[0] & (slice0_q == 5'(s));
    assign hit1 = fire_q[1] & (slice1_q == 5'(s));
    assign empty = (count == 8'd0);
    assign full = (count == 8'd255);
    assign nearly_full = (count == 8'd254);

    assign step_down[s] = credit_q[s] & ~hit0 & ~hit1 & ~empty;
    assign step_up[s] = ~full & ((hit0 & hit1) | ((hit0 ^ hit1) & ~credit_q[s]));
    assign step_up_twice[s] = hit0 & hit1 & ~credit_q[s] & ~full & ~nearly_full;

    always_ff @(posedge gated_clk) begin
      if (count_rst) begin
        occupancy[8*s +: 8] <= '0;
      end else if (step_down[s]) begin
        occupancy[8*s +: 8] <= count - 8'd1;
      end else if (step_up_twice[s]) begin
        occupancy[8*s +: 8] <= count + 8'd2;
      end else if (step_up[s]) begin
        occupancy[8*s +: 8] <= count + 8'd1;
      end
    end
  end

  // CLUSTER SUMS
  function automatic logic [3:0] ones(input logic [7:0] bits);
    logic [3:0] total;
    total = '0;
    for (int i = 0; i < 8; i++) begin
      total = total + 4'(bits[i]);
    end
    return total;
  endfunction

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      sum_pending <= 1'b0;
    end else begin
      sum_pending <= event_q;
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_cluster
    logic [1:0]  up_count;    // at most two decisions a cycle
    logic [3:0]  down_count;
    logic [11:0] dwell_count;

    always_ff @(posedge gated_clk) begin
      if (count_rst) begin
        up_count <= '0;
        down_count <= '0;
        cluster_sum[11*c +: 11] <= '0;
      end else begin
        if (event_q) begin
          up_count <= 2'(ones(step_up[8*c +: 8]) + ones(step_up_twice[8*c +: 8]));
          down_count <= ones(step_down[8*c +: 8]);
        end
        if (sum_pending) begin
          cluster_sum[11*c +: 11] <= cluster_sum[11*c +: 11] + 11'(up_count) - 11'(down_count);
        end
      end
    end

    // FALLBACK FLAG
    // Ungated, so that a threshold write alone moves the flag.
    always_ff @(posedge clk) begin
      if (rst) begin
        fallback[c] <= 1'b0;
      end else begin
        fallback[c] <= cluster_sum[11*c +: 11] > threshold[11*c +: 11];
      end
    end

    // DWELL
    // fallback_seen trails the flag by one cycle, so the gate opens on a
    // change of the flag. The trigger comes after exactly DWELL_CYCLES
    // cycles out of fallback, and fallback in any of them cancels it.
    always_ff @(posedge gated_clk) begin
      if (rst) begin
        fallback_seen[c] <= 1'b0;
        dwell_running[c] <= 1'b0;
        dwell_count <= '0;
        cluster_trigger[c] <= 1'b0;
      end else begin
        fallback_seen[c] <= fallback[c];
        cluster_trigger[c] <= 1'b0;
        if (fallback[c]) begin
          dwell_running[c] <= 1'b0;
        end else if (fallback_seen[c]) begin
          dwell_running[c] <= 1'b1;
          dwell_count <= 12'd1;
        end else if (dwell_running[c]) begin
          if (dwell_count == 12'(DWELL_CYCLES - 1)) begin
            dwell_running[c] <= 1'b0;
            cluster_trigger[c] <= 1'b1;
          end else begin
            dwell_count <= dwell_count + 12'd1;
          end
        end
      end
    end
  end

  // UNIT CLOCK GATE
  assign clock_enable = rst
                      | event_q
                      | sum_pending
                      | (|(fallback ^ fallback_seen))
                      | (|dwell_running)
                      | (|cluster_trigger);

endmodule
