// Decision egress of one port: snoop return, join, decision queue and output register.
module snc_egress
  import snc_pkg::*;
#(
  parameter int SHADOW_BANKS = 8,
  parameter bit PORT = 1'b0
) (
  input  logic                    clk,
  input  logic                    gated_clk,
  input  logic                    rst,
  input  logic                    port_enable,

  input  logic                    slot_grant,
  output logic                    credit_available,

  input  logic                    join_valid,
  input  logic [ADDR_WIDTH-1:0]   join_addr,
  input  logic [4:0]              join_core,
  input  logic [3:0]              join_opcode,
  input  logic [4:0]              join_slice,
  input  logic [2:0]              join_chgrp,
  input  logic [3:0]              join_snoop,
  input  logic [3:0]              recall_owners,

  input  logic [SHADOW_BANKS-1:0] bank_result_valid,
  input  logic [SHADOW_BANKS-1:0] bank_result_port,
  input  logic [4*SHADOW_BANKS-1:0] bank_result_snoop,

  output logic                    dec_valid,
  input  logic                    dec_ready,
  output logic [4:0]              dec_slice,
  output logic [2:0]              dec_chgrp,
  output logic [3:0]              dec_snoop,
  output logic [ADDR_WIDTH-1:0]   dec_addr,
  output logic [4:0]              dec_core,
  output logic [3:0]              dec_opcode,

  output logic                    decision_fire,
  output logic                    decision_fire_q,
  output logic [4:0]              decision_slice,
  output logic [3:0]              queued_next,

  output logic [8:0]              queue_valid,
  output logic [9*LINE_WIDTH-1:0] queue_lines,
  output logic [8:0]              queue_pop,
  output logic [3:0]              queue_head,
  output logic                    queue_out_valid,
  input  logic [8:0]              other_valid,
  input  logic [9*LINE_WIDTH-1:0] other_lines,
  input  logic [8:0]              other_pop,
  input  logic                    other_out_valid,
  input  logic [LINE_WIDTH-1:0]   other_out_line,
  input  logic                    other_fire,

  output logic                    clock_enable
);

  localparam int CREDITS = 10;
  localparam int ARRAY_DEPTH = CREDITS - 1;
  localparam int WIDTH = ADDR_WIDTH + 5 + 4 + 5 + 3 + 4;

  logic [3:0]       used;
  logic [3:0]       used_next;
  logic             enable_q;

  logic             return_valid;
  logic [3:0]       return_snoop;
  logic [3:0]       return_next;
  logic [WIDTH-1:0] join_word;

  logic [WIDTH-1:0] array_word [ARRAY_DEPTH];
  logic [3:0]       write_pointer;
  logic [3:0]       read_pointer;
  logic [3:0]       array_count;
  logic             array_pop;

  logic             out_valid;
  logic             out_blocked;
  logic [WIDTH-1:0] out_word;

  logic [3:0]       queued;
  logic [LINE_WIDTH-1:0] join_line;
  logic [ARRAY_DEPTH:0]  join_blockers;
  logic [ARRAY_DEPTH:0]  blockers [ARRAY_DEPTH];
  logic                  head_blocked;
  logic                  head_waits;
  logic [WIDTH-1:0]      head_word;

  // CREDITS
  // One credit for each request from its grant until its decision is taken,
  // so the queue never overflows and nothing behind the hash stage stalls.
  assign decision_fire = dec_valid & dec_ready;
  assign used_next = used + {3'd0, slot_grant} - {3'd0, decision_fire};

  always_ff @(posedge clk) begin
    if (rst) begin
      used <= 4'd0;
      credit_available <= 1'b0;
      enable_q <= 1'b0;
    end else begin
      used <= used_next;
      credit_available <= used_next != 4'(CREDITS);
      enable_q <= (used_next != 4'd0) | decision_fire;
    end
  end

  assign clock_enable = enable_q | rst;

  // SNOOP RETURN
  // Every lookup returns its result in the cycle before its join.
  always_comb begin
    return_valid = 1'b0;
    return_next = 4'd0;
    for (int b = 0; b < SHADOW_BANKS; b++) begin
      if (bank_result_valid[b] && bank_result_port[b] == PORT) begin
        return_valid = 1'b1;
        return_next = return_next | bank_result_snoop[4*b +: 4];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (return_valid) begin
      return_snoop <= return_next;
    end
  end

  // JOIN
  assign join_word = {join_slice, join_chgrp, join_snoop | return_snoop | recall_owners,
                      join_addr, join_core, join_opcode};

  // OTHER PORT ORDER
  // A decision waits for every older decision on its line that is queued at the
  // other port. Each entry keeps a mask of those entries, with the top bit for
  // the other port's output register, and the mask follows them as they leave.
  assign join_line = join_addr[ADDR_WIDTH-1:6];

  always_comb begin
    for (int i = 0; i < ARRAY_DEPTH; i++) begin
      join_blockers[i] = other_valid[i] & (other_lines[LINE_WIDTH*i +: LINE_WIDTH] == join_line);
    end
    join_blockers[ARRAY_DEPTH] = other_out_valid & (other_out_line == join_line);
  end

  function automatic logic [ARRAY_DEPTH:0] follow(input logic [ARRAY_DEPTH:0] mask);
    logic [ARRAY_DEPTH:0] next;
    next[ARRAY_DEPTH] = (|(mask[ARRAY_DEPTH-1:0] & other_pop)) | (mask[ARRAY_DEPTH] & ~other_fire);
    next[ARRAY_DEPTH-1:0] = mask[ARRAY_DEPTH-1:0] & ~other_pop;
    return next;
  endfunction

  // An empty mask stays empty, so only a mask with a bit set has to follow.
  for (genvar i = 0; i < ARRAY_DEPTH; i++) begin : g_blockers
    always_ff @(posedge gated_clk) begin
      if (join_valid && write_pointer == 4'(i)) begin
        blockers[i] <= follow(join_blockers);
      end else if (|blockers[i]) begin
        blockers[i] <= follow(blockers[i]);
      end
    end
  end

  always_comb begin
    head_blocked = 1'b0;
    head_waits = 1'b0;
    head_word = '0;
    for (int i = 0; i < ARRAY_DEPTH; i++) begin
      if (read_pointer == 4'(i)) begin
        head_blocked = |blockers[i][ARRAY_DEPTH-1:0];
        head_waits = blockers[i][ARRAY_DEPTH];
        head_word = array_word[i];
      end
    end
  end

  // DECISION QUEUE
  assign array_pop = (array_count != 4'd0) & ~head_blocked & ~out_blocked & (~out_valid | dec_ready);

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      array_count <= 4'd0;
    end else begin
      if (join_valid) begin
        write_pointer <= (write_pointer == 4'(ARRAY_DEPTH - 1)) ? 4'd0 : write_pointer + 4'd1;
      end
      if (array_pop) begin
        read_pointer <= (read_pointer == 4'(ARRAY_DEPTH - 1)) ? 4'd0 : read_pointer + 4'd1;
      end
      array_count <= array_count + {3'd0, join_valid} - {3'd0, array_pop};
    end
  end

  for (genvar i = 0; i < ARRAY_DEPTH; i++) begin : g_entry
    always_ff @(posedge gated_clk) begin
      if (join_valid && write_pointer == 4'(i)) begin
        array_word[i] <= join_word;
      end
    end

    always_ff @(posedge gated_clk) begin
      if (rst) begin
        queue_valid[i] <= 1'b0;
      end else if (join_valid && write_pointer == 4'(i)) begin
        queue_valid[i] <= 1'b1;
      end else if (queue_pop[i]) begin
        queue_valid[i] <= 1'b0;
      end
    end

    assign queue_pop[i] = array_pop & (read_pointer == 4'(i));
    assign queue_lines[LINE_WIDTH*i +: LINE_WIDTH] = array_word[i][15 +: LINE_WIDTH];
  end

  assign queue_head = read_pointer;
  assign queue_out_valid = out_valid;

  // Decisions joined and not yet accepted, which a new recall waits for. The
  // accepts are counted a cycle late, to keep dec_ready off the count, so a
  // recall may leave a cycle after the last decision it waits for.
  assign queued_next = queued + {3'd0, join_valid} - {3'd0, decision_fire_q};

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      queued <= 4'd0;
      decision_fire_q <= 1'b0;
    end else begin
      queued <= queued_next;
      decision_fire_q <= decision_fire;
    end
  end

  // OUTPUT REGISTER
  // A decision whose last blocker is the other port's output register moves
  // up and waits here with dec_valid low. It then leaves on the edge after
  // that decision is accepted, as it would from a free pipeline, and dec_ready
  // of the other port stays off the queue pop.
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_blocked <= 1'b0;
    end else begin
      if (array_pop) begin
        out_valid <= 1'b1;
      end else if (dec_ready & ~out_blocked) begin
        out_valid <= 1'b0;
      end
      out_blocked <= (array_pop ? head_waits : out_blocked) & ~other_fire;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (array_pop) begin
      out_word <= head_word;
    end
  end

  // The valid falls at once with rst_n.
  assign dec_valid = out_valid & ~out_blocked & port_enable;
  assign {dec_slice, dec_chgrp, dec_snoop, dec_addr, dec_core, dec_opcode} = out_word;
  assign decision_slice = dec_slice;

endmodule
