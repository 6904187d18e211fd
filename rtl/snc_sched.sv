// Bank scheduler: read and write slots, port holds, walker, map and diagnostic slots.
module snc_sched
  import snc_pkg::*;
#(
  parameter int SHADOW_BANKS = 8
) (
  input  logic                       clk,
  input  logic                       gated_clk,
  input  logic                       rst,

  input  logic [1:0]                 slot_request,
  input  logic [1:0]                 slot_request_next,
  input  logic [3:0]                 slot_bank0,
  input  logic [3:0]                 slot_bank1,
  input  logic [1:0]                 slot_allocates,
  input  logic [1:0]                 decision_credit,
  input  logic [4:0]                 recall_free,
  output logic [1:0]                 slot_grant,

  input  logic [1:0]                 update_valid,
  input  logic [3:0]                 update_bank0,
  input  logic [3:0]                 update_bank1,

  input  logic                       walk_active,
  input  logic                       walk_start,
  input  logic [SHADOW_BANKS-1:0]    walker_want,
  input  logic [SHADOW_BANKS-1:0]    walker_force,
  input  logic [7:0]                 walker_set,
  output logic [SHADOW_BANKS-1:0]    walker_grant,

  input  logic                       map_request,
  output logic                       map_slot,
  output logic                       map_done,

  input  logic                       diag_request,
  input  logic                       diag_write,
  input  logic [3:0]                 diag_bank,
  input  logic [7:0]                 diag_set,
  input  logic [56:0]                diag_wdata,
  input  logic [63:0]                diag_flip,
  output logic                       diag_done,
  output logic [63:0]                diag_rdata,
  input  logic [SHADOW_BANKS-1:0]    bank_diag_valid,
  input  logic [64*SHADOW_BANKS-1:0] bank_diag_word,

  output logic                       maint_valid,
  output logic [2:0]                 maint_kind,
  output logic [3:0]                 maint_bank,
  output logic [7:0]                 maint_set,
  output logic [63:0]                maint_codeword,

  output logic                       init_done,
  output logic [SHADOW_BANKS-1:0]    bank_clock_enable,
  output logic                       clock_enable
);

  localparam logic [1:0] MAP_IDLE = 2'd0;
  localparam logic [1:0] MAP_SLOT = 2'd1;
  localparam logic [1:0] MAP_DONE = 2'd2;

  localparam logic [1:0] DIAG_IDLE = 2'd0;
  localparam logic [1:0] DIAG_WAIT = 2'd1;
  localparam logic [1:0] DIAG_BUSY = 2'd2;
  localparam logic [1:0] DIAG_DONE = 2'd3;

  // write reserved two, three and four edges after the current one
  logic [SHADOW_BANKS-1:0] reserved2;
  logic [SHADOW_BANKS-1:0] reserved3;
  logic [SHADOW_BANKS-1:0] reserved4;

  // banks granted one to four cycles ago
  logic [SHADOW_BANKS-1:0] granted1;
  logic [SHADOW_BANKS-1:0] granted2;
  logic [SHADOW_BANKS-1:0] granted3;
  logic [SHADOW_BANKS-1:0] granted4;
  logic [SHADOW_BANKS-1:0] bank_enable_q;

  logic [1:0]              held_q;
  logic                    tie_loser;
  logic [1:0]              map_state;
  logic [1:0]              diag_state;
  logic [2:0]              diag_count;
  logic                    init_active;
  logic [7:0]              init_set;
  logic                    enable_q;

  logic [SHADOW_BANKS-1:0] select0;
  logic [SHADOW_BANKS-1:0] select1;
  logic [SHADOW_BANKS-1:0] update_select0;
  logic [SHADOW_BANKS-1:0] update_select1;
  logic [SHADOW_BANKS-1:0] diag_select;
  logic [SHADOW_BANKS-1:0] forced;
  logic [SHADOW_BANKS-1:0] regular;
  logic [SHADOW_BANKS-1:0] port_banks;
  logic [SHADOW_BANKS-1:0] banks_now;
  logic [SHADOW_BANKS-1:0] diag_banks;
  logic [3:0]              walker_bank;
  logic [63:0]             diag_word_any;
  logic [63:0]             diag_word_encoded;

  logic [1:0]              port_need;
  logic [1:0]              need_count;
  logic                    forced_ok;
  logic                    forced_any;
  logic [4:0]              port_free;
  logic [1:0]              eligible;
  logic                    prefer1;
  logic                    bank_tie;
  logic                    credit_tie;
  logic [1:0]              takes;
  logic                    walker_credit;
  logic                    diag_grant;

  // BANK SELECTS
  always_comb begin
    for (int b = 0; b < SHADOW_BANKS; b++) begin
      select0[b] = slot_bank0 == 4'(b);
      select1[b] = slot_bank1 == 4'(b);
      update_select0[b] = update_bank0 == 4'(b);
      update_select1[b] = update_bank1 == 4'(b);
      diag_select[b] = diag_bank == 4'(b);
    end
  end

  // FORCED WALKER SLOT
  // A bank refused to the walker sixteen times takes its next slot and holds the
  // competing port. It waits for enough free queue entries that neither port is
  // held for lack of one because of it.
  assign port_need = slot_request & slot_allocates;
  assign need_count = {1'b0, port_need[0]} + {1'b0, port_need[1]};
  assign forced_ok = (recall_free > {3'd0, need_count}) & ~init_active;

  always_comb begin
    forced = '0;
    for (int b = SHADOW_BANKS - 1; b >= 0; b--) begin
      if (walker_force[b] && !reserved2[b]) begin
        forced = '0;
        forced[b] = forced_ok;
      end
    end
  end

  assign forced_any = |forced;

  // PORT GRANTS
  // A port that cannot be granted for its own reasons (decision credit, queue
  // entry, map access, reserved write, forced walker slot) takes no part in a tie.
  assign port_free = recall_free - {4'd0, forced_any};
  assign eligible[0] = slot_request[0] & decision_credit[0] & ~map_slot & ~init_active
                     & (~slot_allocates[0] | (port_free != 5'd0))
                     & ~(|(reserved2 & select0)) & ~(|(forced & select0));
  assign eligible[1] = slot_request[1] & decision_credit[1] & ~map_slot & ~init_active
                     & (~slot_allocates[1] | (port_free != 5'd0))
                     & ~(|(reserved2 & select1)) & ~(|(forced & select1));

  // A port held in the previous cycle wins a tie, otherwise the last loser wins.
  // The same rule gives the last free queue entry to one of two allocating ports,
  // but only a bank tie moves the loser.
  assign prefer1 = (held_q[1] & ~held_q[0]) | (~(held_q[0] ^ held_q[1]) & tie_loser);
  assign bank_tie = eligible[0] & eligible[1] & (slot_bank0 == slot_bank1);
  assign credit_tie = eligible[0] & eligible[1] & ~bank_tie & (&slot_allocates) & (port_free == 5'd1);
  assign slot_grant[0] = eligible[0] & ~((bank_tie | credit_tie) & prefer1);
  assign slot_grant[1] = eligible[1] & ~((bank_tie | credit_tie) & ~prefer1);

  assign port_banks = ({SHADOW_BANKS{slot_grant[0]}} & select0) | ({SHADOW_BANKS{slot_grant[1]}} & select1);

  // DIAGNOSTIC SLOT
  // The bank must have had no grant for three cycles, so no write of an
  // earlier operation lands after the diagnostic access. A forced walker read
  // goes first, because both use the maintenance bus.
  assign diag_grant = (diag_state == DIAG_WAIT) & ~init_active & ~forced_any
                    & ~(|(diag_select & (granted1 | granted2 | granted3 | port_banks)));
  assign diag_banks = {SHADOW_BANKS{diag_grant}} & diag_select;

  // WALKER SLOTS
  // Requests take the last free queue entries before the walker does.
  assign takes = slot_grant & slot_allocates;
  assign walker_credit = recall_free > ({4'd0, takes[0]} + {4'd0, takes[1]});

  always_comb begin
    regular = '0;
    for (int b = SHADOW_BANKS - 1; b >= 0; b--) begin
      if (walker_want[b] && !reserved2[b] && !port_banks[b]) begin
        regular = '0;
        regular[b] = walker_credit & ~forced_any & ~diag_grant & ~init_active;
      end
    end
  end

  assign walker_grant = forced | regular;

  always_comb begin
    walker_bank = 4'd0;
    for (int b = 0; b < SHADOW_BANKS; b++) begin
      if (walker_grant[b]) begin
        walker_bank = 4'(b);
      end
    end
  end

  assign banks_now = port_banks | walker_grant | diag_banks | {SHADOW_BANKS{init_active}};

  // SLOT STATE
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      reserved2 <= '0;
      reserved3 <= '0;
      reserved4 <= '0;
      granted1 <= '0;
      granted2 <= '0;
      granted3 <= '0;
      granted4 <= '0;
      bank_enable_q <= '0;
      held_q <= 2'b00;
      tie_loser <= 1'b0;
    end else begin
      reserved4 <= walker_grant;
      reserved3 <= reserved4;
      reserved2 <= reserved3
                 | ({SHADOW_BANKS{update_valid[0]}} & update_select0)
                 | ({SHADOW_BANKS{update_valid[1]}} & update_select1);
      granted1 <= banks_now;
      granted2 <= granted1;
      granted3 <= granted2;
      granted4 <= granted3;
      bank_enable_q <= banks_now | granted1 | granted2 | granted3 | granted4;
      held_q <= slot_request & ~slot_grant;
      if (bank_tie) begin
        tie_loser <= ~prefer1;
      end
    end
  end

  // A bank operation loads its read stage on the edge after the grant and its
  // last entry with the write four edges later, so the gate is open for those
  // five edges only.
  assign bank_clock_enable = bank_enable_q | {SHADOW_BANKS{rst}};

  // INITIALIZATION
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      init_active <= 1'b1;
      init_set <= 8'd0;
      init_done <= 1'b0;
    end else if (init_active) begin
      init_set <= init_set + 8'd1;
      if (init_set == 8'hff) begin
        init_active <= 1'b0;
        init_done <= 1'b1;
      end
    end
  end

  // MAP ACCESS
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      map_state <= MAP_IDLE;
    end else begin
      case (map_state)
        MAP_IDLE: begin
          if (map_request) begin
            map_state <= MAP_SLOT;
          end
        end
        MAP_SLOT: map_state <= MAP_DONE;
        default:  map_state <= MAP_IDLE;
      endcase
    end
  end

  assign map_slot = map_state == MAP_SLOT;
  assign map_done = map_state == MAP_DONE;

  // DIAGNOSTIC ACCESS
  // The read word reaches the bank's write-stage register four cycles after
  // the grant, and the command is answered in the cycle after that.
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      diag_state <= DIAG_IDLE;
      diag_count <= 3'd0;
    end else begin
      case (diag_state)
        DIAG_IDLE: begin
          if (diag_request) begin
            diag_state <= DIAG_WAIT;
          end
        end
        DIAG_WAIT: begin
          if (diag_grant) begin
            diag_state <= DIAG_BUSY;
            diag_count <= 3'd4;
          end
        end
        DIAG_BUSY: begin
          if (diag_count == 3'd0) begin
            diag_state <= DIAG_DONE;
          end else begin
            diag_count <= diag_count - 3'd1;
          end
        end
        default: diag_state <= DIAG_IDLE;
      endcase
    end
  end

  always_comb begin
    diag_word_any = '0;
    for (int b = 0; b < SHADOW_BANKS; b++) begin
      if (bank_diag_valid[b]) begin
        diag_word_any = diag_word_any | bank_diag_word[64*b +: 64];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (diag_state == DIAG_BUSY && diag_count == 3'd0) begin
      diag_rdata <= diag_word_any;
    end
  end

  assign diag_done = diag_state == DIAG_DONE;

  // A diagnostic write stores the codeword with the selected bits inverted.
  snc_secded_encode u_diag_encode (
    .data     (diag_wdata),
    .codeword (diag_word_encoded)
  );

  assign maint_codeword = diag_word_encoded ^ diag_flip;

  // MAINTENANCE BUS
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      maint_valid <= 1'b0;
    end else begin
      maint_valid <= init_active | diag_grant | (|walker_grant);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (init_active) begin
      maint_kind <= KIND_INIT;
      maint_set <= init_set;
    end else if (diag_grant) begin
      maint_kind <= diag_write ? KIND_DIAG_WRITE : KIND_DIAG_READ;
      maint_bank <= diag_bank;
      maint_set <= diag_set;
    end else if (|walker_grant) begin
      maint_kind <= KIND_WALK;
      maint_bank <= walker_bank;
      maint_set <= walker_set;
    end
  end

  // UNIT CLOCK ENABLE
  // The current slot requests keep the gate open one more cycle, so the held
  // flags clear after a port goes idle. The start of a walk opens it before the
  // walker's first slot request.
  always_ff @(posedge clk) begin
    if (rst) begin
      enable_q <= 1'b0;
    end else begin
      enable_q <= (|slot_request_next) | (|slot_request) | init_active | walk_start | walk_active
                | map_request | diag_request | (map_state != MAP_IDLE) | (diag_state != DIAG_IDLE)
                | (|banks_now) | (|granted1) | (|granted2) | (|granted3) | (|granted4);
    end
  end

  assign clock_enable = enable_q | rst;

endmodule
