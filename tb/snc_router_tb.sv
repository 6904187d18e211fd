`timescale 1ns/1ps

module snc_router_tb;
  import snc_tb_pkg::*;

  // CLOCKS AND RESETS
  real    period_ns;
  real    hclk_period_ns;
  logic   clk;
  logic   hclk;
  logic   rst_n;
  logic   hresetn;
  logic   test_mode = 1'b0;
  logic   test_mode_pin = 1'b0;
  longint cycle;
  bit     judge;
  string  test;

  // DUT PORTS
  logic        req_valid [2];
  logic        req_ready [2];
  logic [51:0] req_addr [2];
  logic [4:0]  req_core [2];
  logic [3:0]  req_opcode [2];
  logic        dec_valid [2];
  logic        dec_ready [2];
  logic [4:0]  dec_slice [2];
  logic [2:0]  dec_chgrp [2];
  logic [3:0]  dec_snoop [2];
  logic [51:0] dec_addr [2];
  logic [4:0]  dec_core [2];
  logic [3:0]  dec_opcode [2];
  logic [31:0] crd_valid;
  logic        rcl_valid;
  logic        rcl_ready;
  logic [51:0] rcl_addr;
  logic [3:0]  rcl_owners;
  logic [1:0]  rcl_cause;
  logic        hsel;
  logic [11:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [2:0]  hburst;
  logic [3:0]  hprot;
  logic [31:0] hwdata;
  logic        hready;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic [25:0] scan_out;

  assign hready = hreadyout;

  snc_router dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .req0_valid   (req_valid[0]),
    .req0_ready   (req_ready[0]),
    .req0_addr    (req_addr[0]),
    .req0_core    (req_core[0]),
    .req0_opcode  (req_opcode[0]),
    .req1_valid   (req_valid[1]),
    .req1_ready   (req_ready[1]),
    .req1_addr    (req_addr[1]),
    .req1_core    (req_core[1]),
    .req1_opcode  (req_opcode[1]),
    .dec0_valid   (dec_valid[0]),
    .dec0_ready   (dec_ready[0]),
    .dec0_slice   (dec_slice[0]),
    .dec0_chgrp   (dec_chgrp[0]),
    .dec0_snoop   (dec_snoop[0]),
    .dec0_addr    (dec_addr[0]),
    .dec0_core    (dec_core[0]),
    .dec0_opcode  (dec_opcode[0]),
    .dec1_valid   (dec_valid[1]),
    .dec1_ready   (dec_ready[1]),
    .dec1_slice   (dec_slice[1]),
    .dec1_chgrp   (dec_chgrp[1]),
    .dec1_snoop   (dec_snoop[1]),
    .dec1_addr    (dec_addr[1]),
    .dec1_core    (dec_core[1]),
    .dec1_opcode  (dec_opcode[1]),
    .crd_valid    (crd_valid),
    .rcl_valid    (rcl_valid),
    .rcl_ready    (rcl_ready),
    .rcl_addr     (rcl_addr),
    .rcl_owners   (rcl_owners),
    .rcl_cause    (rcl_cause),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hburst       (hburst),
    .hprot        (hprot),
    .hwdata       (hwdata),
    .hready       (hready),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .hrdata       (hrdata),
    .scan_en      (1'b0),
    .test_mode    (test_mode_pin),
    .scan_in      (26'b0),
    .scan_out     (scan_out)
  );

  RouterModel model;

  // The test pin is driven from a process that runs at every edge of rst_n and test_mode,
  // because the simulator leaves logic that only the test program's tasks feed at its first
  // value, and with test_mode high the reset bypass is such logic.
  always @(posedge rst_n or negedge rst_n or posedge test_mode or negedge test_mode)
    test_mode_pin <= test_mode;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    clk = 0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The fabric clock runs at its own 2.5 ns with an odd phase, so that its edges wander
  // against clk as they would between asynchronous clocks.
  initial begin
    hclk_period_ns = 2.5;
    hclk = 0;
    #(0.37);
    forever #(hclk_period_ns / 2.0) hclk = ~hclk;
  end

  // TRAFFIC CONTROLS
  typedef struct {
    logic [51:0] addr;
    logic [4:0]  core;
    logic [3:0]  opcode;
    int          gap;
  } stimulus_t;

  localparam int GEN_UNIFORM = 0;
  localparam int GEN_REGIONS = 1;
  localparam int GEN_BANK    = 2;

  stimulus_t   script0[$];
  stimulus_t   script1[$];
  int          gen_rate [2];            // permille of free cycles that offer a request
  int          gen_kind;
  int          gen_alloc;               // permille of requests that allocate
  int          gen_unique;              // permille of allocating requests that are unique
  int          gen_regions[$];
  int          gen_bank;
  logic [45:0] gen_pool[$];
  int          gen_pool_share;          // permille of requests taken from the pool
  int          gen_core_cluster;        // -1 for any core
  bit          gen_split_banks;         // port 0 on even banks, port 1 on odd ones
  bit          stream_on [2];           // lookups in the set of stream_line, stream_gap idle cycles apart
  logic [45:0] stream_line [2];
  int          stream_gap;
  bit          have_next [2];
  stimulus_t   next_stimulus [2];
  int          idle_left [2];

  int          dec_ready_share [2];     // permille of cycles with dec_ready high
  int          rcl_ready_share;
  int          credit_share;            // permille chance a slice with occupancy returns a credit
  logic [31:0] credit_mask;             // slices that may return credits at random
  int          hover_target [4];        // credits return on every slice of a cluster whose sum is above this
  logic [31:0] credit_pulse;

  bit          enable_maybe;
  int          ties_checked;
  bit          walk_follow;             // port 0 updates the set of each walk recall outside gen_bank

  longint      accepted_total [2];
  longint      offered_total [2];          // cycles with a request offered
  longint      refused_total [2];          // of those, cycles with ready low
  longint      recall_stalls;              // cycles with rcl_ready low
  longint      paired_total;               // cycles in which both ports accepted a request
  longint      same_bank_total;            // of those, cycles with both requests on one bank
  longint      handed_over [2];
  int          outstanding_max [2];
  longint      fallback_toggles;

  // logs for directed scenarios
  Decision     decision_log[$];
  SeenRecall   recall_log[$];

  // port monitor state
  bit          dec_waiting [2];
  bit          dec_valid_before [2];
  Decision     dec_current [2];
  bit          rcl_waiting;
  SeenRecall   rcl_current;
  longint      last_recall_cycle;

  function automatic void fail(string text);
    model.time_ns = $realtime;
    model.now = cycle;
    model.fail(text);
  endfunction

  // STIMULUS
  function automatic logic [3:0] pick_opcode(bit allocating, bit unique_op);
    logic [3:0] opcode;
    for (int tries = 0; tries < 200; tries++) begin
      opcode = 4'($urandom);
      if (model.alloc_mask[opcode] == allocating && (!allocating || model.unique_mask[opcode] == unique_op))
        return opcode;
    end
    return allocating ? (unique_op ? 4'd2 : 4'd0) : 4'd8;
  endfunction

  function automatic logic [45:0] random_line();
    return {14'($urandom), $urandom};
  endfunction

  // With decision back-pressure the grant cycle is known only as a range, so the runs that use
  // it keep the two ports on different banks, where the grant order between them never matters.
  function automatic stimulus_t generate_request(int port);
    stimulus_t s;
    logic [45:0] line;
    logic [51:0] addr;
    bit allocating;
    addr = {20'($urandom), $urandom};
    if (gen_kind == GEN_REGIONS && gen_regions.size() > 0) begin
      int shift;
      shift = 30 + 2 * model.granule;
      addr = addr & ~(52'hff << shift);
      addr = addr | (52'(gen_regions[$urandom_range(gen_regions.size() - 1)]) << shift);
    end
    line = addr[51:6];
    if (gen_kind == GEN_BANK)
      line = line_in_bank(line, gen_bank, model.banks);
    if (gen_split_banks)
      line = line_in_bank(line, 2 * $urandom_range((model.banks - 1 - port) / 2) + port, model.banks);
    if (gen_pool.size() > 0 && $urandom_range(999) < gen_pool_share)
      line = gen_pool[$urandom_range(gen_pool.size() - 1)];
    s.addr = {line, addr[5:0]};
    s.core = 5'($urandom);
    if (gen_core_cluster >= 0)
      s.core[4:3] = 2'(gen_core_cluster);
    allocating = $urandom_range(999) < gen_alloc;
    s.opcode = pick_opcode(allocating, $urandom_range(999) < gen_unique);
    s.gap = 0;
    return s;
  endfunction

  function automatic stimulus_t lookup_of(logic [45:0] line);
    stimulus_t s;
    s.addr = {line, 6'($urandom)};
    s.core = 5'($urandom);
    s.opcode = pick_opcode(0, 0);
    s.gap = 0;
    return s;
  endfunction

  // A request that updates the shadow in flat routing: its core lies outside the cluster of
  // the line's global slice.
  function automatic stimulus_t flat_update_of(logic [45:0] line, int cluster, bit unique_op);
    stimulus_t s;
    logic [4:0] slice;
    slice = 5'(fold(line, 5));
    s.addr = {line, 6'($urandom)};
    if (cluster < 0 || cluster == slice[4:3])
      cluster = (slice[4:3] + 1 + $urandom_range(2)) % 4;
    s.core = {2'(cluster), 3'($urandom)};
    s.opcode = pick_opcode(1, unique_op);
    s.gap = 0;
    return s;
  endfunction

  function automatic logic [45:0] line_at(int bank, int set_index);
    logic [45:0] line;
    line = random_line();
    line[7:0] = 8'(set_index);
    return line_in_bank(line, bank, model.banks);
  endfunction

  function automatic void offer(int port, stimulus_t s);
    if (port == 0)
      script0.push_back(s);
    else
      script1.push_back(s);
  endfunction

  function automatic bit fetch(int port, output stimulus_t s);
    if (port == 0 && script0.size() > 0) begin
      s = script0.pop_front();
      return 1;
    end
    if (port == 1 && script1.size() > 0) begin
      s = script1.pop_front();
      return 1;
    end
    if (stream_on[port]) begin
      logic [45:0] line;
      line = random_line();
      line[7:0] = stream_line[port][7:0];
      s = lookup_of(line_in_bank(line, bank_of(stream_line[port], model.banks), model.banks));
      s.gap = stream_gap;
      return 1;
    end
    if (gen_rate[port] > 0) begin
      s = generate_request(port);
      while ($urandom_range(999) >= gen_rate[port] && s.gap < 1000)
        s.gap++;
      return 1;
    end
    return 0;
  endfunction

  // CLK DOMAIN MONITOR AND DRIVERS
  always @(posedge clk) begin
    bit          accepted [2];
    bit [1:0]    fired;
    logic [4:0]  fired_slice [2];
    logic [31:0] credits;
    logic [3:0]  over_before;

    model.now = cycle;
    model.time_ns = $realtime;
    accepted[0] = 0;
    accepted[1] = 0;
    fired = '0;
    fired_slice[0] = '0;
    fired_slice[1] = '0;

    if (judge && rst_n !== 1'b1) begin
      for (int p = 0; p < 2; p++)
        if (req_ready[p] !== 1'b0 || dec_valid[p] !== 1'b0)
          fail($sformatf("port %0d ready or decision valid not low during rst_n", p));
      if (rcl_valid !== 1'b0)
        fail("rcl_valid not low during rst_n");
    end

    if (judge && rst_n === 1'b1) begin
      // requests
      for (int p = 0; p < 2; p++) begin
        if (req_ready[p] === 1'b1 && !enable_maybe)
          fail($sformatf("req%0d_ready high while CTRL.ENABLE is clear", p));
        if (req_valid[p]) begin
          offered_total[p]++;
          if (req_ready[p] === 1'b0)
            refused_total[p]++;
        end
        if (req_valid[p] && req_ready[p] === 1'b1) begin
          accepted[p] = 1;
          accepted_total[p]++;
          model.accept(p, req_addr[p], req_core[p], req_opcode[p]);
        end else if (req_ready[p] !== 1'b1 && req_ready[p] !== 1'b0)
          fail($sformatf("req%0d_ready is unknown", p));
      end

      // Requests accepted together meet at the hash stage, where two on one bank conflict.
      if (accepted[0] && accepted[1]) begin
        paired_total++;
        if (bank_of(req_addr[0][51:6], model.banks) == bank_of(req_addr[1][51:6], model.banks))
          same_bank_total++;
      end

      // decisions
      for (int p = 0; p < 2; p++) begin
        if (dec_valid[p] === 1'b1) begin
          if (dec_waiting[p]) begin
            Decision d;
            d = dec_current[p];
            if (d.slice !== dec_slice[p] || d.chgrp !== dec_chgrp[p] || d.snoop !== dec_snoop[p] ||
                d.addr !== dec_addr[p] || d.core !== dec_core[p] || d.opcode !== dec_opcode[p])
              fail($sformatf("dec%0d payload changed while valid and not ready (addr 0x%h to 0x%h)", p, d.addr, dec_addr[p]));
          end else begin
            Decision d;
            d = new;
            d.slice = dec_slice[p];
            d.chgrp = dec_chgrp[p];
            d.snoop = dec_snoop[p];
            d.addr = dec_addr[p];
            d.core = dec_core[p];
            d.opcode = dec_opcode[p];
            d.t_first = cycle;
            d.port = p;
            d.t_accept = NEVER;
            decision_log.push_back(d);
            if ($isunknown({d.slice, d.chgrp, d.snoop, d.addr, d.core, d.opcode}))
              fail($sformatf("dec%0d payload has unknown bits", p));
            dec_current[p] = d;
            model.decision_seen(p, d, !dec_valid_before[p]);
          end
          if (dec_ready[p]) begin
            fired[p] = 1;
            fired_slice[p] = dec_slice[p];
            dec_current[p].t_accept = cycle;
            handed_over[p]++;
            model.decision_accepted(p, dec_slice[p]);
            dec_waiting[p] = 0;
          end else
            dec_waiting[p] = 1;
        end else begin
          if (dec_valid[p] !== 1'b0)
            fail($sformatf("dec%0d_valid is unknown", p));
          if (dec_waiting[p])
            fail($sformatf("dec%0d_valid fell before the decision for 0x%h was accepted", p, dec_current[p].addr));
          dec_waiting[p] = 0;
        end
        if (accepted_total[p] - handed_over[p] > outstanding_max[p])
          outstanding_max[p] = int'(accepted_total[p] - handed_over[p]);
        dec_valid_before[p] = dec_valid[p] === 1'b1;
      end

      // recalls
      if (rcl_valid === 1'b1) begin
        if (rcl_waiting) begin
          if (rcl_current.line !== rcl_addr[51:6] || rcl_current.owners !== rcl_owners || rcl_current.cause !== rcl_cause)
            fail("recall payload changed while valid and not ready");
        end else begin
          SeenRecall r;
          r = new;
          r.line = rcl_addr[51:6];
          r.owners = rcl_owners;
          r.cause = rcl_cause;
          r.t_seen = cycle;
          r.t_accept = NEVER;
          if ($isunknown({rcl_addr, rcl_owners, rcl_cause}))
            fail("recall payload has unknown bits");
          if (rcl_addr[5:0] != 0)
            fail($sformatf("recall address 0x%h is not a line address", rcl_addr));
          if (rcl_cause == 2'd3)
            fail("recall with cause 3");
          rcl_current = r;
          model.recall_seen(r);
          recall_log.push_back(r);
          if (walk_follow && r.cause == 2'd0 && bank_of(r.line, model.banks) != gen_bank)
            script0.push_front(flat_update_of(line_at(bank_of(r.line, model.banks), int'(r.line[7:0])), -1, 0));
        end
        last_recall_cycle = cycle;
        if (rcl_ready) begin
          rcl_current.t_accept = cycle;
          rcl_waiting = 0;
        end else
          rcl_waiting = 1;
      end else begin
        if (rcl_valid !== 1'b0)
          fail("rcl_valid is unknown");
        if (rcl_waiting)
          fail("rcl_valid fell before the recall was accepted");
        rcl_waiting = 0;
      end

      // occupancy, then the scoreboard
      over_before = model.fallback_flags();
      model.occupancy_step(fired, fired_slice[0], fired_slice[1], crd_valid);
      if (model.fallback_flags() != over_before)
        fallback_toggles++;
      model.step();
    end

    // request drivers
    for (int p = 0; p < 2; p++) begin
      if (!req_valid[p] || accepted[p]) begin
        stimulus_t s;
        req_valid[p] <= 1'b0;
        if (!have_next[p] && fetch(p, s)) begin
          have_next[p] = 1;
          next_stimulus[p] = s;
          idle_left[p] = s.gap;
        end
        if (have_next[p]) begin
          if (idle_left[p] > 0)
            idle_left[p]--;
          else begin
            req_valid[p] <= 1'b1;
            req_addr[p] <= next_stimulus[p].addr;
            req_core[p] <= next_stimulus[p].core;
            req_opcode[p] <= next_stimulus[p].opcode;
            have_next[p] = 0;
          end
        end
      end
    end

    // ready and credit drivers
    for (int p = 0; p < 2; p++)
      dec_ready[p] <= $urandom_range(999) < dec_ready_share[p];
    rcl_ready <= $urandom_range(999) < rcl_ready_share;
    if (rcl_ready === 1'b0)
      recall_stalls++;
    credits = credit_pulse;
    credit_pulse = '0;
    for (int s = 0; s < 32; s++)
      if (credit_mask[s] && model.occupancy[s] > 0 && $urandom_range(999) < credit_share)
        credits[s] = 1'b1;
    for (int c = 0; c < 4; c++)
      if (hover_target[c] >= 0 && model.cluster_sum(c) > hover_target[c])
        for (int k = 0; k < 8; k++)
          if (model.occupancy[8 * c + k] > 0)
            credits[8 * c + k] = 1'b1;
    crd_valid <= credits;

    cycle <= cycle + 1;
  end

  // AHB-LITE MASTER
  // One always block runs every transfer, and tasks only queue a command and wait for it, so
  // that the master exists once rather than at every call site. It works on the falling edge
  // of hclk: it drives for the next rising edge and samples what the slave shows for it.
  localparam int AHB_TRANSFER   = 0;
  localparam int AHB_IDLE_CHECK = 1;      // htrans and hsel as given, expect a zero-wait OKAY
  localparam int AHB_RELEASE    = 2;      // release hresetn and start a transfer on the same edge

  typedef struct {
    int          kind;
    bit          write;
    logic [11:0] address;
    logic [31:0] wdata;
    logic [2:0]  size;
    logic [1:0]  trans;
    bit          select;
  } ahb_command_t;

  ahb_command_t ahb_commands[$];
  ahb_command_t ahb_current;
  int           ahb_state;
  int           ahb_issued;
  int           ahb_done;
  int           ahb_waits;
  bit           ahb_first_error;
  logic [31:0]  ahb_rdata;
  bit           ahb_error;
  longint       ahb_lo;
  longint       ahb_hi;
  int           ahb_transfers;

  always @(negedge hclk) begin
    case (ahb_state)
      0: if (ahb_commands.size() > 0) begin
        ahb_current = ahb_commands.pop_front();
        if (ahb_current.kind == AHB_RELEASE)
          hresetn = 1'b1;
        hsel = (ahb_current.kind == AHB_IDLE_CHECK) ? ahb_current.select : 1'b1;
        htrans = (ahb_current.kind == AHB_IDLE_CHECK) ? ahb_current.trans : 2'b10;
        haddr = ahb_current.address;
        hwrite = ahb_current.write;
        hsize = ahb_current.size;
        hburst = 3'b000;
        hprot = 4'b0011;
        ahb_lo = cycle - 1;
        ahb_state = 1;
      end
      1: begin
        hsel = 1'b0;
        htrans = 2'b00;
        hwdata = ahb_current.write ? ahb_current.wdata : 32'h0;
        ahb_first_error = 0;
        ahb_waits = 0;
        ahb_state = 2;
      end
      default: ;
    endcase
    if (ahb_state == 2) begin
      bit finished;
      finished = 0;
      if (ahb_current.kind == AHB_IDLE_CHECK) begin
        if (hreadyout !== 1'b1 || hresp !== 1'b0)
          fail($sformatf("htrans %0d with hsel %0d did not get a zero-wait OKAY", ahb_current.trans, ahb_current.select));
        ahb_error = 0;
        finished = 1;
      end else if (hresetn !== 1'b1) begin
        ahb_error = 1;
        finished = 1;
      end else if (hreadyout === 1'b1) begin
        if (hresp === 1'b1 && !ahb_first_error)
          fail($sformatf("AHB ERROR to 0x%h took one cycle", ahb_current.address));
        if (hresp === 1'b0 && ahb_first_error)
          fail($sformatf("AHB ERROR to 0x%h ended with OKAY", ahb_current.address));
        ahb_error = hresp === 1'b1;
        ahb_rdata = hrdata;
        if (!ahb_error && !ahb_current.write && $isunknown(hrdata))
          fail($sformatf("AHB read of 0x%h returned unknown bits", ahb_current.address));
        finished = 1;
      end else begin
        if (hreadyout !== 1'b0 || hresp === 1'bx)
          fail($sformatf("AHB hreadyout or hresp unknown during transfer to 0x%h", ahb_current.address));
        if (ahb_first_error)
          fail($sformatf("AHB ERROR to 0x%h not completed in its second cycle", ahb_current.address));
        if (hresp === 1'b1)
          ahb_first_error = 1;
        ahb_waits++;
        if (ahb_waits > 4000) begin
          fail($sformatf("AHB transfer to 0x%h never completed", ahb_current.address));
          ahb_error = 1;
          finished = 1;
        end
      end
      if (finished) begin
        ahb_hi = cycle + 2;
        ahb_transfers++;
        ahb_done++;
        ahb_state = 0;
      end
    end
  end

  // The slave is idle with OKAY from the first rising edge that samples hresetn low, also with
  // a transfer waiting for its answer.
  bit hclk_reset_sampled;

  always @(posedge hclk)
    hclk_reset_sampled <= hresetn === 1'b0;

  always @(negedge hclk)
    if (hclk_reset_sampled && (hreadyout !== 1'b1 || hresp !== 1'b0))
      fail($sformatf("AHB-Lite slave shows hreadyout %b hresp %b after an edge with hresetn low", hreadyout, hresp));

  task automatic ahb_command(input ahb_command_t command);
    int ticket;
    ticket = ahb_issued;
    ahb_issued++;
    ahb_commands.push_back(command);
    wait (ahb_done > ticket);
  endtask

  task automatic ahb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            input logic [2:0] size, output logic [31:0] rdata, output bit error,
                            output longint lo, output longint hi, input int kind = AHB_TRANSFER);
    ahb_command_t command;
    command.kind = kind;
    command.write = write;
    command.address = address;
    command.wdata = wdata;
    command.size = size;
    command.trans = 2'b10;
    command.select = 1'b1;
    ahb_command(command);
    rdata = ahb_rdata;
    error = ahb_error;
    lo = ahb_lo;
    hi = ahb_hi;
  endtask

  localparam int MAP_RANDOM = 0;
  localparam int MAP_BY_INDEX = 1;
  localparam int MAP_FLAT = 2;             // every entry invalid, so SNC mode routes by the global hash
  longint released_at;

  // TEST PROGRAM
  // The tests are methods of a class so that the simulator builds each once instead of
  // expanding every helper at every call.
  class TestProgram;

    task automatic reg_write(input logic [11:0] address, input logic [31:0] data, input bit expect_error = 0);
      logic [31:0] rdata;
      bit error;
      longint lo;
      longint hi;
      Change started;
      started = begin_write(address, data);
      ahb_access(1, address, data, 3'd2, rdata, error, lo, hi);
      end_write(address, data, started, lo, hi, error);
      if (error != expect_error)
        fail($sformatf("AHB write of 0x%h to 0x%h: %s, expected %s", data, address,
                       error ? "ERROR" : "OKAY", expect_error ? "ERROR" : "OKAY"));
    endtask

    // Mode and map writes open a window in the model when their address phase starts, because
    // the router applies them at some edge before the transfer completes.
    function automatic Change begin_write(logic [11:0] address, logic [31:0] data);
      Change c;
      c = null;
      if (address == REG_CTRL) begin
        if (data[0])
          enable_maybe = 1;
        if (data[1] != model.mode_written) begin
          c = new;
          c.is_map = 0;
          c.value = {31'b0, data[1]};
          c.lo = cycle - 1;
          c.hi = NEVER;
          model.changes.push_back(c);
          model.add_trigger(1, 4'b0, cycle - 1, NEVER);
          model.mode_written = data[1];
        end
      end else if (address >= REG_MAP && address < REG_MAP + 12'h400) begin
        c = new;
        c.is_map = 1;
        c.index = (address - REG_MAP) / 4;
        c.value = map_stored(data, model.parity_flip);
        c.lo = cycle - 1;
        c.hi = NEVER;
        model.changes.push_back(c);
      end
      return c;
    endfunction

    function automatic void end_write(logic [11:0] address, logic [31:0] data, Change started,
                                      longint lo, longint hi, bit error);
      if (started != null && error)
        for (int k = model.changes.size() - 1; k >= 0; k--)
          if (model.changes[k] == started)
            model.changes.delete(k);
      if (started != null) begin
        if (started.hi > hi)
          started.hi = hi;
        foreach (model.walks[k])
          if (model.walks[k].mode && model.walks[k].t_latest == NEVER)
            model.walks[k].t_latest = hi + 1;
      end
      if (error)
        return;
      if (address == REG_CTRL) begin
        enable_maybe = data[0];
        model.granule = data[3:2];
        model.parity_flip = data[4];
      end else if (address < REG_MAP)
        model.register_written(address, data, lo, hi);
    endfunction

    task automatic reg_read(input logic [11:0] address, output logic [31:0] data, input bit expect_error = 0);
      bit error;
      longint lo;
      longint hi;
      ahb_access(0, address, 32'h0, 3'd2, data, error, lo, hi);
      if (error != expect_error)
        fail($sformatf("AHB read of 0x%h: %s, expected %s", address, error ? "ERROR" : "OKAY",
                       expect_error ? "ERROR" : "OKAY"));
      if (!error && address == REG_STATUS)
        model.status_seen(data, lo, hi);
    endtask

    task automatic reg_check(input logic [11:0] address, input logic [31:0] expected, input string what = "");
      logic [31:0] data;
      reg_read(address, data);
      if (data !== expected)
        fail($sformatf("register 0x%h%s reads 0x%h, expected 0x%h", address, what, data, expected));
    endtask

    task automatic reg_check_range(input logic [11:0] address, input int low, input int high, input string name);
      logic [31:0] data;
      reg_read(address, data);
      if (int'(data) < low || int'(data) > high)
        fail($sformatf("%s reads %0d, expected %0d%s", name, data, low, low == high ? "" : $sformatf(" to %0d", high)));
    endtask

    task automatic ahb_idle_check(input logic [1:0] kind, input bit select = 1'b1);
      ahb_command_t command;
      command.kind = AHB_IDLE_CHECK;
      command.write = !select;
      command.address = select ? REG_CTRL : REG_THRESHOLD + 12'd4;
      command.wdata = 32'h0000_0123;
      command.size = 3'd2;
      command.trans = kind;
      command.select = select;
      ahb_command(command);
    endtask

    // TEST HELPERS
    task automatic cycles(input int count);
      repeat (count) @(posedge clk);
    endtask

    task automatic stop_traffic();
      gen_rate[0] = 0;
      gen_rate[1] = 0;
      gen_pool.delete();
      gen_pool_share = 0;
    endtask

    // Loops in these tasks that wait on a clock end by a flag, not by break, because Verilator
    // 5.046 loses a class task's automatic variables when such a loop is left by break.

    // Waits until every offered request has been decided and handed over and the recall port
    // has been quiet for a while.
    task automatic wait_quiet(input int limit = 20000);
      int waited;
      bit quiet;
      waited = 0;
      quiet = 0;
      while (!quiet && waited < limit) begin
        @(posedge clk);
        waited++;
        quiet = script0.size() == 0 && script1.size() == 0 && !have_next[0] && !have_next[1] &&
                !req_valid[0] && !req_valid[1] && model.outstanding(0) == 0 && model.outstanding(1) == 0 &&
                accepted_total[0] == handed_over[0] && accepted_total[1] == handed_over[1] &&
                cycle - last_recall_cycle > 24 && !rcl_valid;
      end
      if (!quiet)
        fail($sformatf("router did not go quiet: %0d and %0d requests outstanding", model.outstanding(0), model.outstanding(1)));
    endtask

    task automatic poll_status(output logic [31:0] status);
      reg_read(REG_STATUS, status);
    endtask

    // Polls STATUS until no walk runs and no trigger waits, and returns the cycles it took.
    task automatic wait_walks(input int limit, output longint took);
      logic [31:0] status;
      longint start;
      bit finished;
      start = cycle;
      finished = 0;
      while (!finished) begin
        poll_status(status);
        if (!status[1] && status[12:8] == 0 && !model.walks_open())
          finished = 1;
        else if (cycle - start > limit) begin
          fail($sformatf("walk still running after %0d cycles (STATUS 0x%h)", limit, status));
          finished = 1;
        end else
          cycles(40);
      end
      took = cycle - start;
    endtask

    // Under traffic the model may still hold walks open, so only STATUS decides the end,
    // against the specification's bound of 256 x (34 + N) cycles.
    task automatic wait_walk_under_traffic(input string what, output longint took);
      logic [31:0] status;
      longint start;
      bit finished;
      start = cycle;
      finished = 0;
      while (!finished) begin
        cycles(250);
        poll_status(status);
        if (!status[1] && status[12:8] == 0)
          finished = 1;
        else if (cycle - start > 256 * (34 + model.banks) + 300) begin
          fail($sformatf("%s after %0d cycles", what, cycle - start));
          finished = 1;
        end
      end
      took = cycle - start;
    endtask

    task automatic settle();
      int saved_ready;
      stop_traffic();
      saved_ready = rcl_ready_share;
      rcl_ready_share = 1000;
      dec_ready_share[0] = 1000;
      dec_ready_share[1] = 1000;
      wait_quiet();
      cycles(16);
      model.step();
      model.drain();
      rcl_ready_share = saved_ready;
    endtask

    task automatic check_counters();
      int sec_low;
      int sec_high;
      int ded_low;
      int ded_high;
      model.counter_bounds(sec_low, sec_high, ded_low, ded_high);
      reg_check_range(REG_SEC_COUNT, sec_low, sec_high, "SEC_COUNT");
      reg_check_range(REG_DED_COUNT, ded_low, ded_high, "DED_COUNT");
      reg_check_range(REG_MAP_ERRORS, model.map_errors_min, model.map_errors_max, "MAP_ERRORS");
    endtask

    task automatic check_occupancy();
      for (int c = 0; c < 4; c++)
        reg_check(REG_CLUSTER_SUM + 12'(4 * c), 32'(model.cluster_sum(c)), $sformatf(" (CLUSTER_SUM[%0d])", c));
      for (int k = 0; k < 4; k++) begin
        int s;
        s = $urandom_range(31);
        reg_check(REG_OCCUPANCY + 12'(4 * s), 32'(model.occupancy[s]), $sformatf(" (OCCUPANCY[%0d])", s));
      end
    endtask

    task automatic check_status_flags();
      logic [31:0] status;
      poll_status(status);
      if (status[0] !== 1'b1)
        fail("STATUS.INIT_DONE clear");
      if (status[7:4] !== model.fallback_flags())
        fail($sformatf("STATUS fallback flags %b, expected %b", status[7:4], model.fallback_flags()));
      if (status[19:16] !== model.dwell_flags())
        fail($sformatf("STATUS dwell flags %b, expected %b", status[19:16], model.dwell_flags()));
    endtask

    function automatic logic [31:0] random_map_entry();
      int slices;
      slices = $urandom_range(15) == 0 ? 0 : $urandom_range(255);
      return map_entry($urandom_range(3), $urandom_range(7), slices, $urandom_range(7) != 0);
    endfunction


    task automatic load_maps(input int policy);
      for (int i = 0; i < 256; i++) begin
        logic [31:0] entry;
        case (policy)
          MAP_RANDOM: entry = random_map_entry();
          MAP_BY_INDEX: entry = map_entry(i % 4, i % 8, 255, 1);
          default: entry = map_entry($urandom_range(3), $urandom_range(7), $urandom_range(255), 0);
        endcase
        reg_write(REG_MAP + 12'(4 * i), entry);
      end
    endtask


    // The hclk side may answer ERROR until it has seen the release of rst_n, for up to three
    // hclk cycles.
    task automatic wait_init();
      logic [31:0] status;
      bit error;
      longint lo;
      longint hi;
      bit finished;
      finished = 0;
      while (!finished) begin
        ahb_access(0, REG_STATUS, 32'h0, 3'd2, status, error, lo, hi);
        if (error && lo > released_at + 10)
          fail("STATUS read got ERROR after the release of rst_n had crossed");
        if (!error)
          model.status_seen(status, lo, hi);
        if (!error && status[0] === 1'b1)
          finished = 1;
        else if (cycle - released_at > 340) begin
          fail($sformatf("STATUS.INIT_DONE still clear %0d cycles after rst_n was released", cycle - released_at));
          finished = 1;
        end
      end
    endtask

    task automatic read_id();
      logic [31:0] id;
      reg_read(REG_ID, id);
      if (id[31:8] !== 24'h534e01 || id[7:0] < 6 || id[7:0] > 10)
        fail($sformatf("ID reads 0x%h", id));
      else if (id[7:0] != model.banks)
        model.power_up(int'(id[7:0]));
    endtask

    task automatic clear_port_state();
      dec_waiting[0] = 0;
      dec_waiting[1] = 0;
      rcl_waiting = 0;
      enable_maybe = 0;
      dec_valid_before[0] = 0;
      dec_valid_before[1] = 0;
      accepted_total[0] = handed_over[0];
      accepted_total[1] = handed_over[1];
    endtask

    task automatic start_router(input bit flat, input int policy);
      rst_n = 1'b0;
      hresetn = 1'b0;
      cycles(8);
      judge = 1;
      repeat (10) @(negedge hclk);
      hresetn = 1'b1;
      release_clk_reset();
      cycles(2);
      wait_init();
      read_id();
      load_maps(policy);
      reg_write(REG_CTRL, {30'b0, flat, 1'b1});
      if (flat) begin
        longint took;
        wait_walks(256 * 32 + 200, took);
      end
    endtask

    // Asserts rst_n between clock edges, as an asynchronous reset arrives, and checks that the
    // port handshakes drop at once.
    task automatic clk_reset_pulse(input int length);
      assert_clk_reset();
      cycles(length);
      release_clk_reset();
    endtask

    task automatic release_clk_reset();
      @(posedge clk);
      #(period_ns * 0.3);
      rst_n = 1'b1;
      released_at = cycle;
    endtask

    task automatic assert_clk_reset();
      @(posedge clk);
      #(period_ns * (0.2 + 0.6 * $urandom_range(100) / 100.0));
      rst_n = 1'b0;
      #(period_ns * 0.05);
      if (req_ready[0] !== 1'b0 || req_ready[1] !== 1'b0 || dec_valid[0] !== 1'b0 || dec_valid[1] !== 1'b0 || rcl_valid !== 1'b0)
        fail($sformatf("ports not idle right after rst_n fell: ready %b%b dec_valid %b%b rcl_valid %b",
                       req_ready[0], req_ready[1], dec_valid[0], dec_valid[1], rcl_valid));
      model.now = cycle;
      model.reset_clk_domain();
      clear_port_state();
    endtask

    task automatic finish_run();
      longint took;
      settle();
      if (model.walks_open())
        wait_walks(20000, took);
      settle();
      check_counters();
      begin
        int sec_low;
        int sec_high;
        int ded_low;
        int ded_high;
        model.counter_bounds(sec_low, sec_high, ded_low, ded_high);
        $display("SEC_COUNT expected %0d to %0d, DED_COUNT %0d to %0d", sec_low, sec_high, ded_low, ded_high);
      end
      if (model.walks_open())
        fail("a walk the model expects never ran");
      $display("decisions checked %0d, recalls %0d (walk %0d, displacement %0d), AHB transfers %0d",
               model.decisions_checked, model.recalls_seen, model.walk_recalls_seen, model.displacements_seen, ahb_transfers);
      if (model.errors == 0 && model.decisions_checked == 0 && test != "idle")
        fail("no decision was checked");
      if (model.errors > 0)
        $display("BENCH FAIL %s: %0d errors", test, model.errors);
      else
        $display("BENCH PASS");
      $finish;
    endtask

    // WORKLOAD
    task automatic measure(input int warmup, input int window, input string figure, output real rate);
      longint start_count;
      longint start_offered;
      longint start_refused;
      longint start_paired;
      longint start_same;
      realtime start_ns;
      cycles(warmup);
      start_count = accepted_total[0] + accepted_total[1];
      start_offered = offered_total[0] + offered_total[1];
      start_refused = refused_total[0] + refused_total[1];
      start_paired = paired_total;
      start_same = same_bank_total;
      start_ns = $realtime;
      cycles(window);
      rate = real'(accepted_total[0] + accepted_total[1] - start_count) / window;
      $display("FIGURE steady_start_ns %0.1f", start_ns);
      $display("FIGURE steady_end_ns %0.1f", $realtime);
      $display("FIGURE %s %0.3f", figure, rate);
      $display("FIGURE %s_refusal_rate %0.3f", figure,
               real'(refused_total[0] + refused_total[1] - start_refused) /
               real'(offered_total[0] + offered_total[1] - start_offered + 1));
      $display("FIGURE %s_bank_conflict_rate %0.3f", figure,
               real'(same_bank_total - start_same) / real'(paired_total - start_paired + 1));
    endtask

    task automatic test_workload();
      real rate;
      int updates_before;
      int decided_before;
      start_router(0, MAP_RANDOM);
      credit_mask = '1;
      credit_share = 120;
      gen_kind = GEN_UNIFORM;
      gen_alloc = 133;
      gen_unique = 400;
      gen_rate[0] = 1000;
      gen_rate[1] = 1000;
      updates_before = model.updates_seen;
      decided_before = model.decisions_checked;
      measure(500, 3000, "requests_per_cycle", rate);
      $display("FIGURE update_share %0.3f", real'(model.updates_seen - updates_before) /
               real'(model.decisions_checked - decided_before + 1));
      if (rate < 1.6)
        fail($sformatf("sustained workload reached %0.3f requests per cycle, below 1.6", rate));
      finish_run();
    endtask

    task automatic test_idle();
      start_router(0, MAP_RANDOM);
      cycles(200);
      $display("FIGURE steady_start_ns %0.1f", $realtime);
      cycles(2000);
      $display("FIGURE steady_end_ns %0.1f", $realtime);
      reg_check(REG_CTRL, 32'h1);
      check_occupancy();
      finish_run();
    endtask

    task automatic test_quarter();
      real rate;
      start_router(0, MAP_RANDOM);
      credit_mask = '1;
      credit_share = 60;
      gen_kind = GEN_UNIFORM;
      gen_alloc = 133;
      gen_unique = 400;
      gen_rate[0] = 500;
      measure(300, 3000, "quarter_requests_per_cycle", rate);
      if (rate < 0.45 || rate > 0.55)
        fail($sformatf("quarter load ran at %0.3f requests per cycle", rate));
      finish_run();
    endtask

    // LATENCY
    task automatic test_latency();
      int bank;
      int gaps [5] = '{1, 2, 3, 12, 60};
      start_router(0, MAP_RANDOM);
      model.check_latency = 1;
      bank = 0;
      foreach (gaps[g])
        for (int round = 0; round < 6; round++) begin
          stimulus_t s;
          int port;
          port = round % 3;
          s = (round % 2 == 0) ? flat_update_of(line_at(bank, $urandom_range(255)), -1, round % 4 == 0)
                               : lookup_of(line_at(bank, $urandom_range(255)));
          s.gap = gaps[g];
          s.core = 5'($urandom);
          bank = (bank + 1) % model.banks;
          if (port == 2) begin
            stimulus_t other;
            other = lookup_of(line_at(bank, $urandom_range(255)));
            bank = (bank + 1) % model.banks;
            offer(0, s);
            other.gap = gaps[g];
            offer(1, other);
          end else
            offer(port, s);
          wait (script0.size() == 0 && script1.size() == 0);
        end
      wait_quiet();
      model.check_latency = 0;
      $display("FIGURE uncontended_latency_cycles %0d", model.latency_max);
      if (model.latency_max != 8 || model.latency_min != 8)
        fail($sformatf("uncontended latency from %0d to %0d cycles, the specification gives 8",
                       model.latency_min, model.latency_max));

      // a lone credit after the burst, and the first configuration access after a long idle
      cycles(300);
      for (int k = 0; k < 4; k++) begin
        int slice;
        slice = -1;
        for (int s = 0; s < 32; s++)
          if (model.occupancy[s] > 0 && slice < 0 && $urandom_range(3) == 0)
            slice = s;
        if (slice >= 0) begin
          reg_check(REG_OCCUPANCY + 12'(4 * slice), 32'(model.occupancy[slice]), " before a lone credit");
          cycles(100 + $urandom_range(100));
          credit_pulse[slice] = 1'b1;
          cycles(100);
          reg_check(REG_OCCUPANCY + 12'(4 * slice), 32'(model.occupancy[slice]), " after a lone credit");
        end
      end
      cycles(500);
      reg_write(REG_THRESHOLD + 12'd12, 32'h0000_0600);
      reg_check(REG_THRESHOLD + 12'd12, 32'h0000_0600);
      check_occupancy();
      finish_run();
    endtask

    // HAZARDS
    task automatic test_hazards();
      logic [45:0] lines[$];
      int bank;
      int set_index;
      start_router(0, MAP_FLAT);

      // one set, back to back on one port, then on both
      bank = $urandom_range(model.banks - 1);
      set_index = $urandom_range(255);
      for (int k = 0; k < 4; k++)
        lines.push_back(line_at(bank, set_index));
      for (int k = 0; k < 300; k++) begin
        logic [45:0] line;
        stimulus_t s;
        line = lines[$urandom_range(3)];
        s = ($urandom_range(2) == 0) ? lookup_of(line) : flat_update_of(line, -1, $urandom_range(3) == 0);
        offer(k < 150 ? 0 : $urandom_range(1), s);
      end
      wait_quiet();

      // forwarding: an update and a lookup of its line on the other port one cycle later
      for (int k = 0; k < 40; k++) begin
        logic [45:0] line;
        stimulus_t first;
        stimulus_t second;
        int port;
        line = line_at($urandom_range(model.banks - 1), $urandom_range(255));
        port = $urandom_range(1);
        first = flat_update_of(line, -1, $urandom_range(1));
        first.gap = 4;
        second = lookup_of(line);
        second.gap = 5;
        offer(port, first);
        offer(1 - port, second);
        wait (script0.size() == 0 && script1.size() == 0);
      end
      wait_quiet();

      // both ports on one bank every cycle, lookups only, so that only the tie holds a port
      model.log_grants = 1;
      model.granted_log.delete();
      gen_kind = GEN_BANK;
      gen_bank = $urandom_range(model.banks - 1);
      gen_alloc = 0;
      gen_rate[0] = 1000;
      gen_rate[1] = 1000;
      cycles(300);
      stop_traffic();
      wait_quiet();
      model.log_grants = 0;
      ties_checked = model.check_ties();
      if (ties_checked < 200)
        fail($sformatf("only %0d ties were seen", ties_checked));

      // lone ties, with neither port held before, which the loser of the last tie must win
      model.log_grants = 1;
      model.granted_log.delete();
      for (int k = 0; k < 40; k++) begin
        int tie_bank;
        stimulus_t first;
        stimulus_t second;
        tie_bank = $urandom_range(model.banks - 1);
        first = lookup_of(line_at(tie_bank, $urandom_range(255)));
        second = lookup_of(line_at(tie_bank, $urandom_range(255)));
        first.gap = 3;
        second.gap = 3;
        offer(0, first);
        offer(1, second);
        wait (script0.size() == 0 && script1.size() == 0);
      end
      wait_quiet();
      model.log_grants = 0;
      if (model.check_ties() < 40)
        fail("not every pair of lone requests to one bank met in a tie");

      // both ports on one set in one cycle, updates on both
      for (int k = 0; k < 60; k++) begin
        logic [45:0] line;
        line = line_at(bank, set_index);
        offer(0, flat_update_of(($urandom_range(1) ? line : lines[0]), -1, 0));
        offer(1, flat_update_of(lines[$urandom_range(3)], -1, $urandom_range(1)));
      end
      wait_quiet();

      finish_run();
    endtask

    // MAPS
    task automatic test_maps();
      int regions [4];
      logic [31:0] data;
      start_router(0, MAP_RANDOM);

      // registers and responses
      reg_check(REG_CTRL, 32'h1);
      reg_check(REG_ALLOC_MASK, 32'h001f);
      reg_check(REG_UNIQUE_MASK, 32'h001c);
      reg_check(REG_CLUSTER_SLICES, 32'hffff_ffff);
      for (int c = 0; c < 4; c++)
        reg_check(REG_THRESHOLD + 12'(4 * c), 32'h7ff);
      reg_check(REG_DIAG_SEL, 32'h0);
      reg_write(REG_ID, 32'h0);
      reg_write(REG_STATUS, 32'hffff_ffff);
      reg_write(REG_OCCUPANCY, 32'hff);
      reg_read(REG_ID, data);
      if (data[31:8] !== 24'h534e01)
        fail("ID changed by a write");
      reg_write(REG_THRESHOLD + 12'd8, 32'hffff_ffff);
      reg_check(REG_THRESHOLD + 12'd8, 32'h7ff, " (reserved bits)");
      reg_write(REG_ALLOC_MASK, 32'hffff_001f);
      reg_check(REG_ALLOC_MASK, 32'h001f, " (reserved bits)");
      reg_write(REG_DIAG_SEL, 32'hffff_f3a5);
      reg_check(REG_DIAG_SEL, 32'h0000_03a5, " (reserved bits)");
      begin
        logic [11:0] holes [8] = '{12'h018, 12'h01c, 12'h03c, 12'h060, 12'h0fc, 12'h200, 12'h300, 12'h1c0};
        foreach (holes[i]) begin
          reg_read(holes[i], data, 1);
          reg_write(holes[i], 32'h1, 1);
        end
      end
      begin
        bit error;
        longint lo;
        longint hi;
        ahb_access(0, REG_CTRL, 0, 3'd0, data, error, lo, hi);
        if (!error) fail("byte read of CTRL did not get ERROR");
        ahb_access(1, REG_THRESHOLD, 32'h11, 3'd1, data, error, lo, hi);
        if (!error) fail("halfword write of THRESHOLD[0] did not get ERROR");
        ahb_access(0, REG_MAP, 0, 3'd3, data, error, lo, hi);
        if (!error) fail("doubleword read of MAP[0] did not get ERROR");
        reg_check(REG_THRESHOLD, 32'h7ff, " after a halfword write");
      end
      ahb_idle_check(2'b00);
      ahb_idle_check(2'b01);
      ahb_idle_check(2'b10, 1'b0);
      reg_check(REG_THRESHOLD + 12'd4, 32'h7ff, " after a deselected write");
      begin
        bit error;
        longint lo;
        longint hi;
        ahb_access(0, REG_CTRL + 12'd2, 0, 3'd2, data, error, lo, hi);
        if (!error) fail("unaligned read of CTRL did not get ERROR");
        ahb_access(1, REG_THRESHOLD + 12'd1, 32'h22, 3'd2, data, error, lo, hi);
        if (!error) fail("unaligned write to THRESHOLD[0] did not get ERROR");
        reg_check(REG_THRESHOLD, 32'h7ff, " after an unaligned write");
      end

      // the router computes parity and clears reserved bits
      reg_write(REG_MAP + 12'd20, 32'hffff_0000 | map_entry(2, 5, 8'h3c, 1) | 32'h4000);
      reg_check(REG_MAP + 12'd20, map_stored(map_entry(2, 5, 8'h3c, 1), 0), " (MAP[5])");

      // map writes and reads under load on both ports
      for (int k = 0; k < 4; k++)
        regions[k] = 16 + 37 * k;
      gen_kind = GEN_REGIONS;
      gen_regions.delete();
      for (int k = 0; k < 3; k++)
        gen_regions.push_back(regions[k]);
      gen_alloc = 250;
      gen_unique = 300;
      credit_mask = '1;
      credit_share = 150;
      gen_rate[0] = 1000;
      gen_rate[1] = 1000;
      cycles(100);
      for (int k = 0; k < 12; k++) begin
        int index;
        logic [31:0] entry;
        logic [31:0] old_entry;
        index = regions[k % 3];
        old_entry = model.map_word(index);
        entry = map_entry((old_entry[1:0] + 1 + $urandom_range(2)) % 4, (old_entry[4:2] + 1) % 8,
                          $urandom_range(255), k % 5 != 4);
        reg_write(REG_MAP + 12'(4 * index), entry);
        if (k % 4 == 3)
          reg_write(REG_MAP + 12'(4 * index), map_entry($urandom_range(3), (entry[4:2] + 1) % 8, 255, 1));
        cycles($urandom_range(30));
        reg_check(REG_MAP + 12'(4 * index), model.map_word(index), $sformatf(" (MAP[%0d] under load)", index));
      end
      stop_traffic();
      wait_quiet();

      // parity failure: such an entry is routed flat and counted once for each request
      reg_write(REG_CTRL, 32'h11);
      reg_write(REG_MAP + 12'(4 * regions[3]), map_entry(1, 6, 8'h0f, 1));
      reg_write(REG_CTRL, 32'h01);
      reg_check(REG_MAP + 12'(4 * regions[3]), map_stored(map_entry(1, 6, 8'h0f, 1), 1), " (flipped parity)");
      gen_regions.delete();
      gen_regions.push_back(regions[3]);
      gen_rate[0] = 1000;
      gen_rate[1] = 1000;
      cycles(200);
      stop_traffic();
      wait_quiet();
      check_counters();
      if (model.map_errors_min < 300)
        fail($sformatf("only %0d requests read the entry with bad parity", model.map_errors_min));
      reg_write(REG_MAP_ERRORS, 32'h0);
      reg_check(REG_MAP_ERRORS, 32'h0, " after a write");
      reg_write(REG_MAP + 12'(4 * regions[3]), map_entry(1, 6, 8'h0f, 1));
      gen_rate[0] = 1000;
      cycles(100);
      stop_traffic();
      wait_quiet();
      reg_check(REG_MAP_ERRORS, 32'h0, " after the entry was rewritten");

      // cluster slice masks with empty clusters and every granule
      reg_write(REG_CLUSTER_SLICES, 32'h00_5a_81_00);
      gen_kind = GEN_UNIFORM;
      for (int g = 0; g < 4; g++) begin
        reg_write(REG_CTRL, 32'(1 | (g << 2)));
        gen_rate[0] = 1000;
        gen_rate[1] = 700;
        cycles(250);
        stop_traffic();
        wait_quiet();
      end
      reg_write(REG_CLUSTER_SLICES, 32'hffff_ffff);
      reg_write(REG_CTRL, 32'h1);
      finish_run();
    endtask

    // WALKS
    task automatic fill_shadow(input int duration, input int alloc);
      gen_kind = GEN_UNIFORM;
      gen_alloc = alloc;
      gen_unique = 300;
      gen_rate[0] = 1000;
      gen_rate[1] = 1000;
      cycles(duration);
      stop_traffic();
      wait_quiet();
    endtask

    // Lines the shadow holds, and lines that would displace them, for requests that race a walk.
    task automatic racing_pool(input int limit);
      logic [45:0] held[$];
      model.valid_lines(held, limit);
      gen_pool.delete();
      foreach (held[i]) begin
        logic [45:0] other;
        gen_pool.push_back(held[i]);
        other = line_at(model.set_id(held[i]) / 256, int'(held[i][7:0]));
        gen_pool.push_back(other);
      end
    endtask

    // Waits while the dwell of a cluster that has left fallback runs.
    task automatic wait_dwell(input int cluster);
      longint start;
      start = cycle;
      while (model.dwell_start[cluster] >= 0 && cycle - start < 6000)
        cycles(4);
    endtask

    task automatic wait_walk_start();
      logic [31:0] status;
      longint start;
      bit finished;
      start = cycle;
      finished = 0;
      while (!finished) begin
        poll_status(status);
        if (status[1])
          finished = 1;
        else if (cycle - start > 200) begin
          fail($sformatf("no walk started within 200 cycles (STATUS 0x%h)", status));
          finished = 1;
        end
      end
    endtask

    // WALKS AT A FULL RECALL QUEUE
    // The first sets of every bank tracked, so that every walker read pushes a recall
    task automatic track_first_sets(input int sets);
      for (int s = 0; s < sets; s++)
        for (int b = 0; b < model.banks; b++)
          offer(b % 2, flat_update_of(line_at(b, s), -1, 0));
      wait_quiet();
    endtask

    // Accepts recalls of the full queue one at a time, and returns the cycle of the first.
    task automatic free_entries(input int count, output longint freed);
      int mark;
      int accepted;
      freed = NEVER;
      accepted = 0;
      for (int tries = 0; tries < 4 * count && accepted < count; tries++) begin
        mark = recall_log.size();
        @(negedge clk);
        rcl_ready_share = 1000;
        @(negedge clk);
        rcl_ready_share = 0;
        @(negedge clk);
        for (int i = (mark > 0) ? mark - 1 : 0; i < recall_log.size(); i++)
          if (recall_log[i].t_accept != NEVER && recall_log[i].t_accept >= cycle - 3) begin
            accepted++;
            if (freed == NEVER)
              freed = recall_log[i].t_accept;
          end
      end
    endtask

    // Cycles after from that lack a port 0 decision, in a stream that has one in every cycle
    function automatic void port0_gaps(longint from, longint to, ref longint gaps[$]);
      bit seen [longint];
      gaps.delete();
      for (int i = decision_log.size() - 1; i >= 0 && decision_log[i].t_first > from; i--)
        if (decision_log[i].port == 0)
          seen[decision_log[i].t_first] = 1;
      for (longint c = from + 1; c < to; c++)
        if (!seen.exists(c) && seen.exists(c - 1))
          gaps.push_back(c);
    endfunction

    // Requests the stimulus so that the port accepts it at cycle target. The port must take
    // a request in every cycle before, or be idle.
    task automatic place(input int port, input stimulus_t s, input longint target, output Request r);
      Request pending[$];
      while (cycle < target - 1)
        @(negedge clk);
      if (port == 0)
        script0.push_front(s);
      else
        script1.push_front(s);
      while (cycle < target + 2)
        @(negedge clk);
      r = null;
      pending = (port == 0) ? model.pending0 : model.pending1;
      foreach (pending[i])
        if (pending[i].addr == s.addr)
          r = pending[i];
      if (r == null || r.t_accept != target)
        fail($sformatf("the request of port %0d for 0x%h was not accepted at cycle %0d", port, s.addr, target));
    endtask

    // The recall queue is held full and freed one or three entries at a time, while port 0
    // looks up bank 6 and port 1 bank 7 in every cycle. Each free entry then takes one walker
    // read, the other banks first, and the read of bank 6 is forced. Port 0 is held for it,
    // so its decisions skip a cycle at a fixed distance from the recall accepted. Once that
    // distance is known, the bank 6 entry of a set after a regular one gets a trial:
    //  - an allocating request of port 1 to bank 0 in the hash cycle of the forced read, which
    //    must take the entry and leave at once, since the walker holds only the port on its bank
    //  - three entries and an update of port 0 three cycles earlier, whose write slot lets the
    //    read of bank 7 go first. Bank 6 keeps its refusals and must take the next slot.
    task automatic walk_at_full_recall_queue();
      int offset;
      int since;
      int sets;
      int met [2];
      int trials;
      logic [45:0] allocated;
      logic [45:0] updated;
      offset = -1;
      since = -1;
      sets = 0;
      met = '{0, 0};
      trials = 0;
      allocated = line_at(0, 0);
      updated = line_at(6, 0);
      track_first_sets(16);
      rcl_ready_share = 0;
      gen_kind = GEN_BANK;
      gen_bank = 6;
      gen_alloc = 0;
      gen_rate[0] = 1000;
      gen_rate[1] = 0;
      stream_line[1] = line_at(7, 200);
      stream_gap = 0;
      stream_on[1] = 1;
      cycles(20);
      reg_write(REG_CTRL, 32'h1);
      cycles(300);

      for (int pulse = 0; pulse < 8 * model.banks && (met[0] == 0 || met[1] == 0) && model.errors == 0; pulse++) begin
        longint freed;
        longint gaps[$];
        longint target;
        int kind;
        Request r;
        kind = (sets >= 1 && offset >= 0 && since == model.banks - 1) ? 1 + trials % 2 : 0;
        free_entries(kind == 2 ? 3 : 1, freed);
        if (freed == NEVER) begin
          fail("no recall was accepted while rcl_ready was high");
          continue;
        end

        // port 1 allocates for the hash cycle of the forced read
        r = null;
        if (kind == 1) begin
          stimulus_t s;
          s = flat_update_of(allocated, 1, 0);
          target = freed + offset - 9;
          place(1, s, target, r);
        end

        // port 0 updates three cycles before it
        if (kind == 2) begin
          stimulus_t s;
          s = flat_update_of(updated, 1, 0);
          target = freed + offset - 12;
          place(0, s, target, r);
        end

        while (cycle < freed + 82)
          cycles(1);
        port0_gaps(freed, freed + 80, gaps);
        if (kind == 1 && r != null) begin
          longint left;
          bit reported;
          left = (r.t_dec_first == NEVER) ? NEVER : r.t_dec_first - 8;
          if (left == target + 1)
            met[0]++;
          reported = 0;
          foreach (gaps[i])
            if (!reported && gaps[i] - 8 > target && gaps[i] - 8 < left) begin
              fail($sformatf("a forced walker read of bank 6 at cycle %0d took the last free recall entry while an allocating request of port 1 to bank 0 waited from cycle %0d",
                             gaps[i] - 8, target + 1));
              reported = 1;
            end
        end
        if (kind == 2 && r != null) begin
          longint late;
          met[1]++;
          late = NEVER;
          foreach (gaps[i])
            if (late == NEVER && gaps[i] > freed + offset + 5)
              late = gaps[i];
          if (gaps.size() == 0 || late != NEVER)
            fail($sformatf("bank 6, refused from the recall accepted at cycle %0d, was read %0s, more than the two write slots that a forced read may meet allow",
                           freed, (late == NEVER) ? "later" : $sformatf("%0d cycles after its 16th refusal", late - freed - offset)));
        end
        if (kind != 0)
          trials++;

        // a set is regular when the read of bank 6 takes the entry of every N-th pulse
        if (gaps.size() > 0) begin
          if (offset < 0)
            offset = int'(gaps[0] - freed);
          sets = (since == model.banks - 1 && kind == 0) ? sets + 1 : 0;
          since = 0;
        end else if (since >= 0)
          since++;
      end
      $display("forced reads of bank 6 at a full recall queue, %0d cycles after a recall: %0d met by an allocating request of port 1, %0d by a write slot of port 0",
               offset, met[0], met[1]);
      if ((met[0] == 0 || met[1] == 0) && model.errors == 0)
        fail("no forced read of bank 6 at a full recall queue met a request of port 1 or a write slot of port 0");
      stream_on[1] = 0;
      stop_traffic();
      rcl_ready_share = 1000;
    endtask

    task automatic test_walks();
      longint took;
      longint stalls_before;
      longint switched;
      logic [31:0] status;
      int recalls_before;
      start_router(0, MAP_RANDOM);
      credit_mask = '1;
      credit_share = 150;
      fill_shadow(1200, 500);
      $display("shadow holds %0d lines before the first mode switch", model.tracked_count());

      // mode switch with updates racing the walker and rcl_ready toggling
      racing_pool(300);
      gen_pool_share = 450;
      gen_alloc = 400;
      gen_rate[0] = 1000;
      gen_rate[1] = 1000;
      rcl_ready_share = 500;
      cycles(50);
      recalls_before = model.walk_recalls_seen;
      stalls_before = recall_stalls;
      reg_write(REG_CTRL, 32'h3);
      wait_walks(256 * (34 + model.banks) + 6000, took);
      $display("FIGURE walk_cycles %0d", took);
      $display("FIGURE walk_bound_cycles %0d", 256 * (34 + model.banks) + recall_stalls - stalls_before);
      cycles(100);
      settle();
      if (model.walk_recalls_seen - recalls_before < 200)
        fail($sformatf("the mode switch walk recalled only %0d lines", model.walk_recalls_seen - recalls_before));
      check_counters();

      // clusters 0 and 3 leave fallback while a mode switch walk runs, and the next walk takes both
      fill_shadow(800, 500);
      reg_write(REG_THRESHOLD + 12'd0, 32'd60);
      reg_write(REG_THRESHOLD + 12'd12, 32'd60);
      credit_mask = 32'h00ff_ff00;
      gen_kind = GEN_UNIFORM;
      gen_alloc = 300;
      gen_rate[0] = 1000;
      gen_rate[1] = 1000;
      while (!(model.over_now[0] && model.over_now[3]))
        cycles(10);
      rcl_ready_share = 1000;
      reg_write(REG_CTRL, 32'h1);
      wait_walk_start();
      cycles(800);
      credit_mask = 32'hffff_ffff;
      credits_to(0, 20);
      credits_to(3, 20);
      while (model.over_now[0] || model.over_now[3])
        cycles(2);
      // holding recalls back stretches the mode walk past the dwell
      gen_alloc = 0;
      rcl_ready_share = 0;
      cycles(2500);
      rcl_ready_share = 1000;
      wait_dwell(0);
      wait_dwell(3);
      cycles(40);
      poll_status(status);
      if (status[11:8] !== 4'b1001 || status[1] !== 1'b1)
        fail($sformatf("STATUS 0x%h: expected a running walk with the triggers of clusters 0 and 3 waiting", status));
      gen_alloc = 200;
      wait_walks(256 * 64, took);
      $display("the mode switch walk and the walk of clusters 0 and 3 ended %0d cycles later", took);
      settle();

      // a walker refused by both ports on one bank at a time, with every set of every bank tracked
      for (int s = 0; s < 256; s++)
        for (int b = 0; b < model.banks; b++)
          offer(b % 2, flat_update_of(line_at(b, s), -1, 0));
      wait_quiet();
      gen_kind = GEN_BANK;
      gen_bank = 0;
      gen_alloc = 0;
      gen_rate[0] = 1000;
      gen_rate[1] = 1000;
      cycles(20);
      reg_write(REG_CTRL, 32'h3);
      switched = cycle;

      // Each walker read in the busy bank follows 16 cycles of pace and then 16 refused cycles,
      // so a window holds at most one read per 32 cycles, one more, and the recall of a read
      // made just before it. Half of the requests of port 1 update one line of the busy bank,
      // so that forced reads meet reserved write slots, and two walk recalls of the busy bank
      // may then lie at most 34 + N cycles apart. Port 0 updates the set of every walk recall
      // from another bank, which that walk must not read again.
      walk_follow = 1;
      for (int b = 0; b < model.banks; b++) begin
        longint start;
        longint last;
        longint widest;
        int window;
        int recalls;
        logic [45:0] merged;
        window = 800;
        gen_bank = b;
        merged = line_at(b, 255);
        script1.delete();
        for (int k = 0; k < window + 24; k++)
          offer(1, $urandom_range(1) ? flat_update_of(merged, -1, $urandom_range(1)) : lookup_of(line_at(b, $urandom_range(254))));
        cycles(24);
        start = cycle;
        cycles(window);
        recalls = 0;
        last = -1;
        widest = 0;
        foreach (recall_log[i])
          if (recall_log[i].t_seen >= start && recall_log[i].cause == 2'd0 && bank_of(recall_log[i].line, model.banks) == b) begin
            if (last >= 0 && recall_log[i].t_seen - last > widest)
              widest = recall_log[i].t_seen - last;
            last = recall_log[i].t_seen;
            recalls++;
          end
        $display("bank %0d busy for %0d cycles of the walk: %0d walk recalls, at most %0d cycles apart", b, window, recalls, widest);
        if (recalls > window / 32 + 2)
          fail($sformatf("the walker read bank %0d %0d times in %0d cycles against traffic on both ports, more than one read per 32 cycles allows",
                         b, recalls, window));
        if (recalls < window / (34 + model.banks) - 2 || widest > 34 + model.banks)
          fail($sformatf("the walker read bank %0d %0d times in %0d cycles against traffic on both ports, up to %0d cycles apart, slower than 34 + N cycles a read allows",
                         b, recalls, window, widest));
      end
      walk_follow = 0;
      script1.delete();
      wait_walk_under_traffic("walker starved by one-bank traffic: still running", took);
      took = cycle - switched;
      $display("walk against one-bank traffic took %0d cycles", took);
      if (took > 256 * (34 + model.banks) + 300)
        fail($sformatf("walker starved by one-bank traffic ran for %0d cycles", took));
      stop_traffic();
      wait_walks(1000, took);
      walk_at_full_recall_queue();
      wait_walks(256 * (34 + model.banks), took);
      finish_run();
    endtask

    // FALLBACK
    task automatic credits_to(input int cluster, input int target);
      hover_target[cluster] = target;
    endtask

    task automatic test_fallback();
      longint took;
      logic [31:0] status;
      int regions_of [4][$];
      real rate;
      int recalls_before;
      longint toggles_before;

      start_router(0, MAP_BY_INDEX);
      for (int i = 0; i < 256; i++)
        regions_of[i % 4].push_back(i);
      credit_share = 150;
      credit_mask = 32'hffff_00ff;

      // lines tracked before fallback, then diverted allocations that merge into them
      reg_write(REG_THRESHOLD + 12'd4, 32'd60);
      gen_kind = GEN_REGIONS;
      gen_regions = regions_of[1];
      gen_alloc = 500;
      gen_unique = 300;
      gen_rate[0] = 1000;
      gen_rate[1] = 1000;
      cycles(30);
      stop_traffic();
      wait_quiet();
      racing_pool(100);
      gen_pool_share = 300;
      gen_rate[0] = 1000;
      gen_rate[1] = 1000;
      while (!model.over_now[1])
        cycles(10);
      cycles(400);
      stop_traffic();
      wait_quiet();
      cycles(8);
      check_status_flags();
      check_occupancy();

      // cluster 1 leaves fallback under full load while cluster 2 hovers at its threshold
      reg_write(REG_THRESHOLD + 12'd8, 32'd100);
      credit_mask = 32'hff00_ffff;
      credits_to(1, 0);
      credits_to(2, 100);
      gen_kind = GEN_UNIFORM;
      gen_alloc = 133;
      gen_rate[0] = 1000;
      gen_rate[1] = 1000;
      while (model.over_now[1])
        cycles(2);
      recalls_before = model.walk_recalls_seen;
      toggles_before = fallback_toggles;
      measure(200, 3000, "hover_requests_per_cycle", rate);
      if (rate < 1.6)
        fail($sformatf("throughput with a hovering cluster %0.3f, below 1.6", rate));
      if (fallback_toggles - toggles_before < 20)
        fail($sformatf("fallback changed only %0d times while hovering", fallback_toggles - toggles_before));
      poll_status(status);
      if (status[1] || model.walk_recalls_seen != recalls_before)
        fail("a walk started while a cluster hovered at its threshold");
      if (status[17] !== 1'b1)
        fail($sformatf("STATUS 0x%h: cluster 1 dwell not running", status));

      // cluster 2 stays in fallback from here on, and cluster 1's walk runs under full load
      credits_to(2, 2040);
      wait_dwell(1);
      poll_status(status);
      while (!status[1]) begin
        cycles(20);
        poll_status(status);
      end
      begin
        longint start_count;
        start_count = accepted_total[0] + accepted_total[1];
        cycles(3000);
        rate = real'(accepted_total[0] + accepted_total[1] - start_count) / 3000.0;
        $display("FIGURE walk_requests_per_cycle %0.3f", rate);
        if (rate < 1.6)
          fail($sformatf("throughput during a fallback walk %0.3f, below 1.6", rate));
      end
      wait_walks(256 * 32, took);
      stop_traffic();
      settle();
      check_status_flags();
      finish_run();
    endtask

    // BACK-PRESSURE
    task automatic test_backpressure();
      start_router(0, MAP_FLAT);
      // displacement with rcl_ready low: every update displaces, so allocation stops at the
      // sixteenth recall. The held request is placed in a bank that the lookups on the other port
      // avoid, because the tie rule does not say whether a port held for a recall entry still
      // takes the bank's slot.
      begin
        logic [45:0] pool[$];
        longint port0_before;
        longint port1_before;
        int displaced_before;
        int pool_bank;
        int held_bank;
        pool_bank = $urandom_range(model.banks - 1);
        held_bank = (pool_bank + 1) % model.banks;
        for (int k = 0; k < 6; k++) begin
          int si;
          si = $urandom_range(255);
          for (int t = 0; t < 5; t++)
            pool.push_back(line_at(pool_bank, si));
        end
        for (int k = 0; k < 6; k++)
          offer(0, flat_update_of(pool[5 * k], -1, 0));
        settle();
        rcl_ready_share = 0;
        cycles(4);
        port0_before = accepted_total[0];
        port1_before = handed_over[1];
        displaced_before = model.displacements_seen;
        for (int k = 6; k < 22; k++)
          offer(0, flat_update_of(pool[(k % 6) * 5 + (k / 6) % 5], -1, $urandom_range(1)));
        for (int k = 0; k < 8; k++)
          offer(0, flat_update_of(line_at(held_bank, $urandom_range(255)), -1, 0));
        for (int k = 0; k < 400; k++) begin
          logic [45:0] line;
          line = random_line();
          if (bank_of(line, model.banks) == held_bank)
            line = line_in_bank(line, pool_bank, model.banks);
          offer(1, lookup_of(($urandom_range(3) == 0) ? pool[$urandom_range(pool.size() - 1)] : line));
        end
        cycles(450);
        if (accepted_total[0] - port0_before != 18)
          fail($sformatf("port 0 accepted %0d allocating requests with rcl_ready low, expected 16, one held and one in the skid register",
                         accepted_total[0] - port0_before));
        if (handed_over[1] - port1_before < 300)
          fail($sformatf("port 1 decided only %0d lookups while recalls were blocked", handed_over[1] - port1_before));
        rcl_ready_share = 1000;
        wait_quiet();
        model.step();
        model.drain();
        if (model.displacements_seen - displaced_before < 16)
          fail($sformatf("only %0d displacement recalls", model.displacements_seen - displaced_before));
      end

      credit_mask = '1;
      credit_share = 150;
      gen_kind = GEN_UNIFORM;
      gen_split_banks = 1;
      gen_alloc = 200;
      gen_unique = 300;
      rcl_ready_share = 700;
      gen_rate[0] = 1000;
      gen_rate[1] = 1000;
      dec_ready_share[0] = 0;
      dec_ready_share[1] = 500;
      outstanding_max[0] = 0;
      cycles(300);
      if (outstanding_max[0] != 12)
        fail($sformatf("port 0 held %0d requests with dec0_ready low, expected ten in its queue, one at the hash stage and one in the skid register",
                       outstanding_max[0]));
      dec_ready_share[0] = 1000;
      dec_ready_share[1] = 0;
      outstanding_max[1] = 0;
      cycles(200);
      if (outstanding_max[1] != 12)
        fail($sformatf("port 1 held %0d requests with dec1_ready low", outstanding_max[1]));
      for (int phase = 0; phase < 8; phase++) begin
        dec_ready_share[0] = $urandom_range(1000);
        dec_ready_share[1] = $urandom_range(1000);
        rcl_ready_share = $urandom_range(200, 1000);
        cycles(250);
      end
      finish_run();
    endtask

    // MODELS
    // The directed scenarios of the protocol models. A and B share one set, C lies in another
    // set of the same bank. Map entry 0 homes A and C in cluster 0, entry 1 homes B in cluster
    // 1. Core 0 is in cluster 0 and core 8 in cluster 1; opcode 0 is RD_SHARED, 2 RD_UNIQUE,
    // and 5 does not allocate.
    function automatic stimulus_t ask(logic [51:0] addr, int core, int opcode, int gap);
      stimulus_t s;
      s.addr = addr;
      s.core = 5'(core);
      s.opcode = 4'(opcode);
      s.gap = gap;
      return s;
    endfunction

    task automatic clear_set(input logic [45:0] line);
      diag_write(line, '0, 64'h0);
    endtask

    task automatic read_entry(input logic [45:0] line, output entry_t e, output int error);
      logic [31:0] low;
      logic [31:0] high;
      reg_write(REG_DIAG_SEL, {20'b0, 4'(model.set_id(line) / 256), line[7:0]});
      reg_write(REG_DIAG_CMD, 32'd1);
      reg_read(REG_DIAG_RDATA0, low);
      reg_read(REG_DIAG_RDATA1, high);
      e = entry_t'(decode({high, low}, error));
    endtask

    task automatic expect_entry(input logic [45:0] line, input logic [3:0] owners, input bit lost,
                                input logic [2:0] fb, input string what);
      entry_t e;
      int error;
      read_entry(line, e, error);
      if (error != 0 || e.state == 0 || e.tag != line[45:8] || e.owners != owners || e.lost != lost || e.fb != fb)
        fail($sformatf("%s: the entry holds state %0d tag 0x%h owners %b lost %0d fb %b, expected line 0x%h with owners %b lost %0d fb %b",
                       what, e.state, e.tag, e.owners, e.lost, e.fb, line, owners, lost, fb));
    endtask

    function automatic Decision last_decision(int port, logic [45:0] line, int from);
      Decision found;
      found = null;
      for (int i = from; i < decision_log.size(); i++)
        if (decision_log[i].port == port && decision_log[i].addr[51:6] == line)
          found = decision_log[i];
      return found;
    endfunction

    task automatic expect_snoop(input int port, input logic [45:0] line, input int from, input logic [3:0] must,
                                input logic [3:0] never, input string what);
      Decision d;
      d = last_decision(port, line, from);
      if (d == null)
        fail($sformatf("%s: no decision for line 0x%h on port %0d", what, line, port));
      else if ((d.snoop & must) != must || (d.snoop & never) != 0)
        fail($sformatf("%s: snoop %b on port %0d", what, d.snoop, port));
    endtask

    function automatic SeenRecall recall_of(logic [45:0] line, int from);
      SeenRecall found;
      found = null;
      for (int i = from; i < recall_log.size(); i++)
        if (recall_log[i].line == line && found == null)
          found = recall_log[i];
      return found;
    endfunction

    task automatic expect_recall(input logic [45:0] line, input int from, input logic [3:0] owners,
                                 input logic [1:0] cause, input string what);
      SeenRecall seen;
      seen = recall_of(line, from);
      if (seen == null)
        fail($sformatf("%s: no recall of line 0x%h", what, line));
      else if (seen.owners != owners || seen.cause != cause)
        fail($sformatf("%s: recall of line 0x%h with owners %b cause %0d, expected owners %b cause %0d",
                       what, line, seen.owners, seen.cause, owners, cause));
    endtask

    task automatic test_models();
      longint took;
      logic [51:0] addr_a;
      logic [51:0] addr_b;
      logic [51:0] addr_c;
      logic [45:0] a;
      logic [45:0] b;
      logic [45:0] c;
      logic [31:0] status;
      int mark;
      int rmark;
      int bank;
      Decision d;
      SeenRecall seen;
      entry_t e;
      int error;

      start_router(0, MAP_BY_INDEX);
      addr_a = 52'h0000_5000;
      addr_b = 52'h4014_1000;
      addr_c = 52'h0000_5200;
      a = addr_a[51:6];
      b = addr_b[51:6];
      c = addr_c[51:6];
      bank = model.set_id(a) / 256;

      // B and C were picked at 8 banks, so other bank counts move them into the bank of A
      if (model.set_id(b) / 256 != bank) begin
        b = line_in_bank(b, bank, model.banks);
        addr_b = {b, 6'd0};
      end
      if (model.set_id(c) / 256 != bank) begin
        c = line_in_bank(c, bank, model.banks);
        addr_c = {c, 6'd0};
      end
      if (model.set_id(b) != model.set_id(a) || model.set_id(c) / 256 != bank || model.set_id(c) == model.set_id(a))
        fail("the scenario addresses A, B and C do not lie in one set, one set and another set of one bank");

      // forwarding from the write stage
      clear_set(a);
      mark = decision_log.size();
      offer(0, ask(addr_a, 8, 2, 0));
      offer(1, ask(addr_a, 3, 5, 1));
      wait_quiet();
      expect_snoop(1, a, mark, 4'b0010, 4'b1101, "lookup one cycle after a unique update");

      // forwarding from the last written entry, and a lookup held by the update's write slot
      clear_set(a);
      mark = decision_log.size();
      offer(0, ask(addr_a, 8, 2, 0));
      offer(1, ask(addr_c, 3, 5, 1));
      offer(1, ask(addr_a, 3, 5, 0));
      offer(1, ask(addr_a, 4, 5, 0));
      wait_quiet();
      for (int i = mark; i < decision_log.size(); i++)
        if (decision_log[i].port == 1 && decision_log[i].addr[51:6] == a && decision_log[i].snoop != 4'b0010)
          fail($sformatf("lookup of A after the update's write: snoop %b, expected 0010", decision_log[i].snoop));

      // a younger decision on a line waits for the older one at the other port
      clear_set(a);
      mark = decision_log.size();
      dec_ready_share[1] = 0;
      offer(1, ask(addr_a, 8, 0, 0));
      offer(0, ask(addr_a, 0, 2, 1));
      cycles(40);
      if (last_decision(0, a, mark) != null)
        fail("port 0's decision for A appeared while port 1's older decision for A waited");
      dec_ready_share[1] = 1000;
      wait_quiet();
      expect_snoop(1, a, mark, 4'b0000, 4'b1111, "older shared request for A");
      expect_snoop(0, a, mark, 4'b0010, 4'b1101, "younger unique request for A");
      expect_entry(a, 4'b0001, 0, 3'b000, "after the unique request for A");

      // a recall waits for an older decision on its line, and only for that
      clear_set(a);
      mark = decision_log.size();
      rmark = recall_log.size();
      dec_ready_share[1] = 0;
      offer(1, ask(addr_b, 0, 0, 0));
      offer(0, ask(addr_a, 8, 0, 1));
      cycles(40);
      if (recall_of(b, rmark) != null)
        fail("the recall of B appeared while port 1's decision for B waited");
      // The recall follows the decision's handshake, so the ports look quiet for a moment
      // before it appears.
      dec_ready_share[1] = 1000;
      cycles(16);
      wait_quiet();
      expect_recall(b, rmark, 4'b0001, 2'd2, "displacement of B");
      seen = recall_of(b, rmark);
      d = last_decision(1, b, mark);
      if (seen != null && d != null && seen.t_seen <= d.t_accept)
        fail("the recall of B appeared before port 1's decision for B was accepted");

      clear_set(a);
      clear_set(c);
      rmark = recall_log.size();
      dec_ready_share[1] = 0;
      offer(1, ask(addr_b, 0, 0, 0));
      offer(0, ask(addr_c, 8, 0, 1));
      cycles(40);
      if (recall_log.size() != rmark)
        fail("a recall appeared although C displaced nothing");
      dec_ready_share[1] = 1000;
      wait_quiet();

      rmark = recall_log.size();
      dec_ready_share[1] = 0;
      offer(1, ask({line_at((bank + 1) % model.banks, 3), 6'h0}, 0, 5, 0));
      offer(0, ask(addr_a, 8, 0, 1));
      cycles(30);
      if (recall_of(b, rmark) == null)
        fail("the recall of B waited although no decision on B was queued");
      dec_ready_share[1] = 1000;
      wait_quiet();

      // Recalls and decisions against deep decision queues. Each round displaces the second and
      // the third line with rcl_ready low, while three older lookups at port 1 leave and one at
      // port 0 waits until both recalls are queued. It then queues nine lookups at port 0, of the
      // third and the second line and seven others, and eight of the same lines in another order
      // at port 1, the third line twice, with the first line in place of another line at port 0
      // in the first sixteen rounds and at port 1 in the others, and displaces the first line
      // from port 1. The recalls of the second and third lines must leave with every lookup of
      // their lines still queued, since those were queued after the push, and the recall of the
      // first line must wait for the lookup of it, as must each lookup at port 1 for the older
      // one at port 0. A round pushes three recalls and takes eleven decisions at port 0 and
      // thirteen at port 1, so that each recall lands in every entry of the recall queue in each
      // half, and the lookups move through every place of both decision queues. Round nine takes
      // one more lookup at port 0, which shifts the places of the two queues against each other.
      begin
        logic [45:0] held [3];
        int bank_of_set [3];
        int set_of [3];
        int order [8] = '{0, 1, 3, 5, 8, 2, 4, 0};      // port 1's lookups, by place at port 0
        for (int k = 0; k < 3; k++) begin
          bank_of_set[k] = (bank + 1 + k) % model.banks;
          set_of[k] = 11 + k;
          held[k] = line_at(bank_of_set[k], set_of[k]);
          clear_set(held[k]);
          one_request(k / 2, flat_update_of(held[k], -1, 0));
        end
        for (int round = 0; round < 32; round++) begin
          logic [45:0] next [3];
          logic [45:0] looked [9];
          longint first_accept [9];
          stimulus_t second;
          for (int k = 0; k < 3; k++)
            next[k] = line_at(bank_of_set[k], set_of[k]);
          looked[0] = held[2];
          looked[1] = held[1];
          looked[2] = round < 16 ? held[0] : line_at(bank, 22);
          for (int k = 3; k < 9; k++)
            looked[k] = line_at(bank, 20 + k);
          mark = decision_log.size();
          rmark = recall_log.size();
          rcl_ready_share = 0;
          dec_ready_share[0] = 0;
          dec_ready_share[1] = 1000;
          offer(0, lookup_of(line_at(bank, 40)));
          for (int k = 0; k < 3; k++)
            offer(1, lookup_of(line_at((bank + 4) % model.banks, 80 + k)));
          offer(0, flat_update_of(next[1], -1, 0));
          second = flat_update_of(next[2], -1, 0);
          second.gap = 1;
          offer(1, second);
          cycles(20);
          dec_ready_share[0] = 1000;
          dec_ready_share[1] = 1000;
          cycles(20);
          dec_ready_share[0] = 0;
          dec_ready_share[1] = 0;
          for (int k = 0; k < 9; k++)
            offer(0, lookup_of(looked[k]));
          if (round == 9)
            offer(0, lookup_of(line_at(bank, 120)));
          cycles(20);
          foreach (order[k])
            offer(1, lookup_of(order[k] != 2 ? looked[order[k]] : round >= 16 ? held[0] : line_at(bank, 30)));
          cycles(20);
          offer(1, flat_update_of(next[0], -1, 0));
          cycles(30);
          rcl_ready_share = 1000;
          cycles(30);
          d = last_decision(0, held[2], mark);
          if (d == null || d.t_accept != NEVER)
            fail("the lookups of the displaced lines were not held at port 0");
          for (int k = 1; k < 3; k++)
            if (recall_of(held[k], rmark) == null)
              fail($sformatf("round %0d: the recall of line 0x%h waited for younger decisions on its line", round, held[k]));
          if (recall_of(held[0], rmark) != null)
            fail($sformatf("round %0d: the recall of line 0x%h left while older decisions on its line were queued", round, held[0]));
          dec_ready_share[0] = 1000;
          dec_ready_share[1] = 1000;
          cycles(16);
          wait_quiet();

          for (int k = 0; k < 9; k++)
            first_accept[k] = -1;
          for (int i = mark; i < decision_log.size(); i++)
            for (int k = 0; k < 9; k++)
              if (decision_log[i].addr[51:6] == looked[k] && decision_log[i].port == 0 && decision_log[i].t_accept > first_accept[k])
                first_accept[k] = decision_log[i].t_accept;
          for (int i = mark; i < decision_log.size(); i++)
            for (int k = 0; k < 9; k++)
              if (decision_log[i].addr[51:6] == looked[k] && decision_log[i].port == 1 && decision_log[i].t_first <= first_accept[k])
                fail($sformatf("round %0d: port 1's lookup of line 0x%h appeared before port 0's older lookup was accepted",
                               round, looked[k]));
          seen = recall_of(held[0], rmark);
          if (seen == null)
            fail($sformatf("round %0d: no recall of line 0x%h", round, held[0]));
          else
            for (int i = mark; i < decision_log.size(); i++)
              if (decision_log[i].addr[51:6] == held[0] && seen.t_seen <= decision_log[i].t_accept)
                fail($sformatf("round %0d: the recall of line 0x%h appeared before port %0d's older lookup was accepted",
                               round, held[0], decision_log[i].port));
          held = next;
        end
      end

      // ten decisions queued at port 1 behind one that waits for an older decision on its line,
      // which is second in the queue of port 0
      clear_set(a);
      dec_ready_share[0] = 0;
      dec_ready_share[1] = 0;
      offer(0, lookup_of(c));
      offer(0, ask(addr_a, 0, 5, 0));
      cycles(20);
      offer(1, ask(addr_a, 8, 5, 0));
      for (int k = 0; k < 9; k++)
        offer(1, lookup_of(line_at((bank + 1) % model.banks, 30 + k)));
      cycles(40);
      dec_ready_share[1] = 1000;
      cycles(20);
      dec_ready_share[0] = 1000;
      wait_quiet();

      // a queued recall's owners are in the snoop vector
      clear_set(a);
      mark = decision_log.size();
      rmark = recall_log.size();
      rcl_ready_share = 0;
      offer(0, ask(addr_b, 0, 0, 0));
      offer(0, ask(addr_a, 8, 0, 2));
      offer(0, ask(addr_b, 8, 2, 2));
      cycles(60);
      expect_snoop(0, b, mark, 4'b0001, 4'b0000, "unique request for B while its recall is queued");
      rcl_ready_share = 1000;
      wait_quiet();
      expect_recall(b, rmark, 4'b0001, 2'd2, "displacement of B");
      expect_recall(a, rmark, 4'b0010, 2'd2, "displacement of A");
      if (recall_of(a, rmark) != null && recall_of(b, rmark) != null && recall_of(a, rmark).t_seen < recall_of(b, rmark).t_seen)
        fail("the recall of A came before the recall of B");

      // LOST widens hits
      clear_set(a);
      one_request(0, ask(addr_b, 0, 0, 0));
      read_entry(b, e, error);
      diag_write(b, e, 64'h0000_0000_0000_0101);
      mark = decision_log.size();
      one_request(1, ask(addr_b, 8, 0, 0));
      expect_snoop(1, b, mark, 4'b1111, 4'b0000, "request for B that reads the double error");
      mark = decision_log.size();
      one_request(0, ask(addr_b, 0, 2, 0));
      expect_snoop(0, b, mark, 4'b1111, 4'b0000, "hit on B in a set marked LOST");
      clear_set(b);

      // a diverted request snoops its home cluster, with every cluster in fallback
      credit_mask = '1;
      credit_share = 1000;
      while (model.cluster_sum(0) + model.cluster_sum(1) + model.cluster_sum(2) + model.cluster_sum(3) != 0)
        cycles(4);
      credit_share = 0;
      for (int k = 0; k < 4; k++)
        reg_write(REG_THRESHOLD + 12'(4 * k), 32'd0);
      one_request(0, ask(addr_a, 0, 0, 0));
      for (int k = 1; k < 4; k++)
        one_request(1, ask((52'(k) << 30) | 52'h2000, 8 * k, 5, 0));
      for (int k = 0; k < 4; k++)
        if (!model.over_now[k])
          fail($sformatf("cluster %0d is not over a threshold of 0 after a decision to its slice", k));
      mark = decision_log.size();
      one_request(0, ask(addr_a, 0, 2, 0));
      expect_snoop(0, a, mark, 4'b0001, 4'b0000, "diverted unique request for A");
      d = last_decision(0, a, mark);
      if (d != null && d.slice != 5'(fold(a, 5)))
        fail($sformatf("diverted request for A went to slice %0d, not its global slice %0d", d.slice, fold(a, 5)));

      // a diverted allocation inside the requester's own cluster is tracked and walked
      clear_set(a);
      rmark = recall_log.size();
      one_request(1, ask(addr_a, 8, 0, 0));
      expect_entry(a, 4'b0010, 0, 3'b100, "diverted allocation from cluster 1");

      // Single credits take each cluster's sum down to one, and one pulse then returns the last
      // credit of all four, so that every cluster leaves fallback on one edge and one walk follows.
      begin
        bit above;
        logic [31:0] last;
        above = 1;
        while (above) begin
          above = 0;
          for (int k = 0; k < 4; k++)
            if (model.cluster_sum(k) > 1) begin
              int slice;
              slice = 8 * k;
              while (model.occupancy[slice] == 0)
                slice++;
              credit_pulse[slice] = 1'b1;
              above = 1;
            end
          cycles(4);
        end
        last = '0;
        for (int s = 0; s < 32; s++)
          last[s] = model.occupancy[s] > 0;
        credit_pulse = last;
        cycles(8);
        for (int k = 0; k < 4; k++)
          if (model.dwell_start[k] < 0 || model.dwell_start[k] != model.dwell_start[0])
            fail($sformatf("cluster %0d did not leave fallback with the last credits", k));
      end

      // no trigger and no walk before the dwell has run its 4096 cycles, in any cluster
      begin
        longint left;
        longint seen_at [4];
        bit waiting;
        left = model.dwell_start[0];
        for (int k = 0; k < 4; k++)
          seen_at[k] = -1;
        waiting = 1;
        while (waiting) begin
          poll_status(status);
          waiting = 0;
          for (int k = 0; k < 4; k++) begin
            if (seen_at[k] < 0 && (status[8 + k] || !status[16 + k] || status[1]))
              seen_at[k] = cycle;
            if (seen_at[k] < 0)
              waiting = 1;
          end
          if (waiting && cycle - left >= 4400)
            waiting = 0;
          else if (waiting)
            cycles(20);
        end
        for (int k = 0; k < 4; k++)
          if (seen_at[k] < 0)
            fail($sformatf("no trigger of cluster %0d within %0d cycles of leaving fallback", k, cycle - left));
          else if (seen_at[k] - left < 4096 - 30)
            fail($sformatf("cluster %0d ended its dwell after only %0d cycles out of fallback", k, seen_at[k] - left));
      end
      wait_walks(256 * (34 + model.banks) + 500, took);
      settle();
      expect_recall(a, rmark, 4'b0010, 2'd1, "end of cluster 0's fallback");
      for (int k = 0; k < 4; k++)
        reg_write(REG_THRESHOLD + 12'(4 * k), 32'h7ff);

      // lines kept in the requester's cluster by one routing are tracked for the other
      clear_set(a);
      rmark = recall_log.size();
      one_request(0, ask(addr_a, 0, 0, 0));
      expect_entry(a, 4'b0001, 0, 3'b000, "A from cluster 0 under SNC routing");
      reg_write(REG_CTRL, 32'h3);
      wait_walks(256 * (34 + model.banks) + 500, took);
      if (took < 4000)
        fail($sformatf("a walk without traffic ended after %0d cycles, faster than one read in 16 cycles a bank", took));
      settle();
      expect_recall(a, rmark, 4'b0001, 2'd0, "switch to flat routing");
      rmark = recall_log.size();
      one_request(0, ask(addr_b, 0, 0, 0));
      expect_entry(b, 4'b0001, 0, 3'b000, "B from cluster 0 under flat routing");
      reg_write(REG_CTRL, 32'h1);
      wait_walks(256 * (34 + model.banks) + 500, took);
      settle();
      expect_recall(b, rmark, 4'b0001, 2'd0, "switch to SNC routing");

      // the walker against both ports on one bank, half of them unique updates
      gen_kind = GEN_BANK;
      gen_bank = bank;
      gen_alloc = 600;
      gen_unique = 500;
      gen_rate[0] = 1000;
      gen_rate[1] = 1000;
      cycles(400);
      gen_alloc = 500;
      gen_unique = 1000;
      reg_write(REG_CTRL, 32'h3);
      wait_walk_under_traffic("walk against unique updates on one bank still running", took);
      $display("walk against unique updates on one bank took %0d cycles", took);
      stop_traffic();
      wait_walks(1000, took);

      queue_heads();
      diag_reads_under_lookups();
      finish_run();
    endtask

    // ECC
    task automatic diag_write(input logic [45:0] line, input entry_t e, input logic [63:0] flip);
      reg_write(REG_DIAG_SEL, {20'b0, 4'(model.set_id(line) / 256), line[7:0]});
      reg_write(REG_DIAG_WDATA0, e[31:0]);
      reg_write(REG_DIAG_WDATA1, {7'b0, e[56:32]});
      reg_write(REG_DIAG_FLIP0, flip[31:0]);
      reg_write(REG_DIAG_FLIP1, flip[63:32]);
      reg_write(REG_DIAG_CMD, 32'd2);
    endtask

    task automatic diag_read_check(input logic [45:0] line);
      logic [31:0] low;
      logic [31:0] high;
      reg_write(REG_DIAG_SEL, {20'b0, 4'(model.set_id(line) / 256), line[7:0]});
      reg_write(REG_DIAG_CMD, 32'd1);
      reg_read(REG_DIAG_RDATA0, low);
      reg_read(REG_DIAG_RDATA1, high);
      if (model.diag_rdata_known && {high, low} !== model.diag_rdata)
        fail($sformatf("diagnostic read of line 0x%h gives 0x%h, expected 0x%h", line, {high, low}, model.diag_rdata));
    endtask

    task automatic expect_word(input logic [45:0] line, input entry_t e, input string what,
                               input logic [63:0] flip = '0);
      logic [31:0] low;
      logic [31:0] high;
      reg_write(REG_DIAG_SEL, {20'b0, 4'(model.set_id(line) / 256), line[7:0]});
      reg_write(REG_DIAG_CMD, 32'd1);
      reg_read(REG_DIAG_RDATA0, low);
      reg_read(REG_DIAG_RDATA1, high);
      if ({high, low} !== (encode(e) ^ flip))
        fail($sformatf("%s: the word reads 0x%h, expected 0x%h", what, {high, low}, encode(e) ^ flip));
    endtask

    function automatic logic [45:0] line_to_slice(int bank, int slice);
      logic [45:0] line;
      bit found;
      found = 0;
      for (int tries = 0; tries < 10000 && !found; tries++) begin
        line = line_at(bank, $urandom_range(255));
        found = fold(line, 5) == slice;
      end
      return line;
    endfunction

    // A line in the bank and set whose global slice lies in none of the clusters given.
    function automatic logic [45:0] line_apart(int bank, int set_index, logic [3:0] clusters);
      logic [45:0] line;
      logic [4:0] slice;
      for (int tries = 0; tries < 1000; tries++) begin
        line = line_at(bank, set_index);
        slice = 5'(fold(line, 5));
        if (!clusters[slice[4:3]])
          break;
      end
      return line;
    endfunction

    function automatic entry_t tracked(logic [45:0] line, logic [3:0] owners, logic [1:0] state);
      entry_t e;
      e = '0;
      e.tag = line[45:8];
      e.owners = owners;
      e.state = state;
      return e;
    endfunction

    task automatic one_request(input int port, input stimulus_t s);
      offer(port, s);
      wait_quiet();
      cycles(12);
    endtask

    // LOOKUPS BY READ DISTANCE
    // Two lookups of one word with a single error, on every pair of ports, with their grants
    // one to four cycles apart. Both ports are idle before, so the grants are those of the
    // acceptances. The second one forwards, and counts nothing, at one and two cycles.
    task automatic lookups_by_distance(input logic [45:0] line);
      for (int distance = 1; distance <= 4; distance++)
        for (int pair = 0; pair < 4; pair++) begin
          stimulus_t first;
          stimulus_t second;
          int first_port;
          int second_port;
          int mark;
          Decision seen[$];
          first_port = pair % 2;
          second_port = pair / 2;
          first = lookup_of(line);
          second = lookup_of(line);

          // A port fetches its next request as it hands one over, the other port at once.
          second.gap = (first_port == second_port) ? distance - 1 : distance;
          reg_write(REG_SEC_COUNT, 32'h0);
          mark = decision_log.size();
          offer(first_port, first);
          offer(second_port, second);
          wait_quiet();
          cycles(12);
          for (int i = mark; i < decision_log.size(); i++)
            if (decision_log[i].addr[51:6] == line)
              seen.push_back(decision_log[i]);
          if (seen.size() != 2 || seen[0].port != first_port || seen[1].t_first - seen[0].t_first != distance)
            fail($sformatf("lookups on ports %0d and %0d were not decided %0d cycles apart", first_port, second_port, distance));
          reg_check(REG_SEC_COUNT, distance <= 2 ? 32'h1 : 32'h2,
                    $sformatf(" after lookups on ports %0d and %0d, %0d cycles apart", first_port, second_port, distance));
          expect_exact_counts($sformatf("lookups %0d cycles apart", distance));
        end
    endtask

    // The same pairs in every bank, one and two cycles apart, first on a word with a single
    // error and then on one with a double error. The first lookup of a pair counts the error
    // and the second forwards from it, so each pair adds exactly one to one counter.
    task automatic lookups_by_distance_every_bank();
      for (int b = 0; b < model.banks; b++) begin
        logic [45:0] line;
        int first_bit;
        line = line_apart(b, 140 + b, 4'b0000);
        first_bit = $urandom_range(63);
        for (int errors = 1; errors <= 2; errors++) begin
          logic [63:0] flip;
          flip = 64'h1 << first_bit;
          if (errors == 2)
            flip |= 64'h1 << ((first_bit + 1 + $urandom_range(62)) % 64);
          diag_write(line, tracked(line, 4'b0010, 2'd1), flip);
          for (int distance = 1; distance <= 2; distance++) begin
            stimulus_t first;
            stimulus_t second;
            int first_port;
            int second_port;
            string what;
            first_port = (b + distance) % 2;
            second_port = (b / 2 + errors) % 2;
            what = $sformatf("bank %0d, %0d-bit error, lookups on ports %0d and %0d %0d cycles apart",
                             b, errors, first_port, second_port, distance);
            first = lookup_of(line);
            second = lookup_of(line);
            second.gap = (first_port == second_port) ? distance - 1 : distance;
            reg_write(REG_SEC_COUNT, 32'h0);
            reg_write(REG_DED_COUNT, 32'h0);
            offer(first_port, first);
            offer(second_port, second);
            wait_quiet();
            cycles(12);
            reg_check(REG_SEC_COUNT, errors == 1 ? 32'h1 : 32'h0, $sformatf(" (%s)", what));
            reg_check(REG_DED_COUNT, errors == 2 ? 32'h1 : 32'h0, $sformatf(" (%s)", what));
            expect_exact_counts(what);
          end
        end
        clear_set(line);
      end
    endtask

    // WALKER READS AFTER LOOKUPS
    task automatic expect_exact_counts(input string what);
      int sec_low;
      int sec_high;
      int ded_low;
      int ded_high;
      model.counter_bounds(sec_low, sec_high, ded_low, ded_high);
      if (sec_low != sec_high || ded_low != ded_high)
        fail($sformatf("%s: SEC_COUNT expected %0d to %0d and DED_COUNT %0d to %0d, not one value",
                       what, sec_low, sec_high, ded_low, ded_high));
      check_counters();
    endtask

    // A mode walk while port 0 looks up a set with a single error in every cycle and port 1 a
    // set with a double error, each set 0 of its bank. With no free slot in either bank the
    // walker forces its reads, each one cycle after a lookup of the set, so both reads of
    // the two sets forward and count nothing, and every lookup after the first forwards too.
    // The read of the double error takes the invalid entry that the lookup saw, so the word
    // stays in place. Two sets with errors that no request touches are counted by the walker
    // as usual.
    task automatic walk_after_lookups(input int bank, input bit flat);
      logic [45:0] single_line;
      logic [45:0] double_line;
      logic [45:0] idle_single;
      logic [45:0] idle_double;
      logic [63:0] double_flip;
      int rmark;
      longint took;
      SeenRecall seen;
      single_line = line_at(bank, 0);
      double_line = line_at((bank + 1) % model.banks, 0);
      idle_single = line_at(bank, 5);
      idle_double = line_at((bank + 1) % model.banks, 6);
      double_flip = 64'h3 << $urandom_range(62);
      diag_write(single_line, tracked(single_line, 4'b0010, 2'd1), 64'h1 << $urandom_range(63));
      diag_write(double_line, tracked(double_line, 4'b1000, 2'd1), double_flip);
      diag_write(idle_single, '0, 64'h1 << $urandom_range(63));
      diag_write(idle_double, '0, 64'h3 << $urandom_range(62));
      reg_write(REG_SEC_COUNT, 32'h0);
      reg_write(REG_DED_COUNT, 32'h0);
      rmark = recall_log.size();
      stream_line[0] = single_line;
      stream_line[1] = double_line;
      stream_gap = 0;
      stream_on[0] = 1;
      stream_on[1] = 1;
      cycles(24);
      reg_write(REG_CTRL, {30'b0, flat, 1'b1});

      // The recall of the single error's line shows that the walker has read its set, so
      // port 0 stops soon after it. The word with the double error gives no recall, so port 1
      // goes on until the walk has ended.
      seen = null;
      for (int waited = 0; waited < 256 * (34 + model.banks) && seen == null; waited++) begin
        cycles(1);
        seen = recall_of(single_line, rmark);
      end
      cycles(16);
      stream_on[0] = 0;
      wait_walks(256 * (34 + model.banks) + 500, took);
      stream_on[1] = 0;
      settle();
      if (seen == null || seen.owners != 4'b0010 || seen.cause != 2'd0)
        fail("the walk over a streamed set with a single error did not recall its line with owners 0010");
      expect_exact_counts("walker reads forced one cycle after lookups");
      expect_word(double_line, tracked(double_line, 4'b1000, 2'd1), "a walker read forwarded from a lookup of a double error",
                  double_flip);
      one_request(0, lookup_of(double_line));
      expect_exact_counts("a lookup of the double error that the walk left in place");
      clear_set(double_line);
    endtask

    // A mode walk while port 1 looks up a set with a double error every other cycle and port
    // 0 another set of the same bank in the cycles between, so the bank has no free slot.
    // The walker forces each read, one cycle after a lookup of either set and so one or two
    // cycles after a lookup of the set with the error, and the port that wanted the slot
    // shows it by a decision one cycle late. The read forwards the invalid entry that the
    // lookup saw, so the word stays in place. Which forced read was of this set, and so
    // whether the lookup held by its write slot reads the word again, is not visible, and
    // the model keeps DED_COUNT as a range of one.
    task automatic forced_walk_after_lookups(input int bank, input bit flat);
      logic [45:0] busy_line;
      logic [45:0] other_line;
      logic [63:0] double_flip;
      longint last_first [2];
      longint took;
      longint mode_written_at;
      int mark;
      int held;
      longint held_grant;
      busy_line = line_at(bank, 0);
      other_line = line_at(bank, 9);
      double_flip = 64'h3 << $urandom_range(62);
      diag_write(busy_line, tracked(busy_line, 4'b0100, 2'd1), double_flip);
      reg_write(REG_SEC_COUNT, 32'h0);
      reg_write(REG_DED_COUNT, 32'h0);

      // port 1 starts one cycle after port 0
      stream_line[0] = other_line;
      stream_line[1] = busy_line;
      stream_gap = 1;
      begin
        stimulus_t first;
        first = lookup_of(busy_line);
        first.gap = 2;
        offer(1, first);
      end
      stream_on[0] = 1;
      stream_on[1] = 1;
      cycles(24);
      mark = decision_log.size();
      mode_written_at = cycle;
      reg_write(REG_CTRL, {30'b0, flat, 1'b1});
      wait_walks(256 * (34 + model.banks) + 500, took);
      stream_on[0] = 0;
      stream_on[1] = 0;
      settle();

      // the first late decision after the mode write marks the first forced read
      held = -1;
      held_grant = -1;
      last_first[0] = -1;
      last_first[1] = -1;
      for (int i = mark; i < decision_log.size() && held < 0; i++) begin
        int p;
        p = decision_log[i].port;
        if (last_first[p] >= 0 && decision_log[i].t_first - last_first[p] == 3) begin
          held = p;
          held_grant = decision_log[i].t_first - 8;
        end
        last_first[p] = decision_log[i].t_first;
      end
      if (held < 0)
        fail("no port was held for the walker on the busy bank");
      else
        $display("first forced walker read in bank %0d %0d cycles after the mode write, %0d cycles after a lookup of the set with the error",
                 bank, held_grant - 1 - mode_written_at, held == 1 ? 2 : 1);
      check_counters();
      expect_word(busy_line, tracked(busy_line, 4'b0100, 2'd1), "a forced walker read after lookups of a double error",
                  double_flip);
      clear_set(busy_line);
    endtask

    task automatic test_ecc();
      int saturation_steps [6] = '{2, -1, 2, -1, 2, 2};   // +2 pairs and single credits from 252
      logic [45:0] a;
      logic [45:0] b;
      logic [45:0] c;
      logic [31:0] data;
      int bank;
      start_router(0, MAP_FLAT);
      bank = $urandom_range(model.banks - 1);

      // every slice saturated at 255 by decisions on both ports in one cycle
      for (int slice = 0; slice < 32; slice++) begin
        int expected;
        repeat (4) begin
          credit_pulse[slice] = 1'b1;
          cycles(1);
        end
        for (int k = 0; k < 126; k++) begin
          offer(0, lookup_of(line_to_slice(k % model.banks, slice)));
          offer(1, lookup_of(line_to_slice((k + model.banks / 2) % model.banks, slice)));
        end
        wait_quiet();
        expected = 252;
        foreach (saturation_steps[k]) begin
          if (saturation_steps[k] < 0) begin
            credit_pulse[slice] = 1'b1;
            expected = expected - 1;
            cycles(4);
          end else begin
            int mark;
            mark = decision_log.size();
            offer(0, lookup_of(line_to_slice(0, slice)));
            offer(1, lookup_of(line_to_slice(model.banks - 1, slice)));
            wait_quiet();
            cycles(4);
            if (decision_log.size() != mark + 2 || decision_log[mark].t_accept != decision_log[mark + 1].t_accept)
              fail("the two decisions of a pair were not accepted in one cycle");
            expected = expected + 2 > 255 ? 255 : expected + 2;
          end
          reg_check(REG_OCCUPANCY + 12'(4 * slice), 32'(expected), $sformatf(" (OCCUPANCY[%0d], step %0d)", slice, k));
          reg_check(REG_CLUSTER_SUM + 12'(4 * (slice / 8)), 32'(model.cluster_sum(slice / 8)),
                    $sformatf(" (CLUSTER_SUM[%0d], step %0d)", slice / 8, k));
        end
        repeat (260) begin
          credit_pulse[slice] = 1'b1;
          cycles(1);
        end
        reg_check(REG_OCCUPANCY + 12'(4 * slice), 32'h0, " after draining the saturated slice");
      end


      // single error in a data bit: corrected, counted for each lookup, cleared by a write
      a = line_apart(bank, 17, 4'b0010);
      diag_write(a, tracked(a, 4'b0100, 2'd1), 64'h8);
      diag_read_check(a);
      reg_check(REG_SEC_COUNT, 0, " after a diagnostic read");
      one_request(0, lookup_of(a));
      one_request(1, lookup_of(a));
      reg_check(REG_SEC_COUNT, 2, " after two lookups");
      one_request(0, flat_update_of(a, 1, 0));
      one_request(1, lookup_of(a));
      reg_check(REG_SEC_COUNT, 3, " after an update rewrote the word");
      diag_read_check(a);

      // single error in a check bit, and a forwarded lookup that counts nothing
      b = line_apart(bank, 90, 4'b0100);
      diag_write(b, tracked(b, 4'b0001, 2'd1), 64'h1 << 60);
      cycles(20);
      begin
        stimulus_t first;
        stimulus_t second;
        first = flat_update_of(b, 2, 0);
        second = lookup_of(b);
        offer(0, first);
        offer(0, second);
        wait_quiet();
      end
      reg_check(REG_SEC_COUNT, 4, " after an update and a forwarded lookup");
      reg_write(REG_SEC_COUNT, 32'h1234);
      reg_check(REG_SEC_COUNT, 0, " after a write");

      // double error: all clusters snooped, then the next write marks the set LOST
      c = line_at(bank, 201);
      diag_write(c, tracked(c, 4'b0010, 2'd1), 64'h0002_0008);
      one_request(0, lookup_of(c));
      one_request(1, lookup_of(line_at(bank, 201)));
      reg_check(REG_DED_COUNT, 2, " after two lookups");
      one_request(0, flat_update_of(line_at(bank, 201), 3, 0));
      reg_check(REG_DED_COUNT, 3, " after the update");
      one_request(1, lookup_of(line_at(bank, 201)));
      one_request(0, lookup_of(line_at(bank, 201)));
      reg_check(REG_DED_COUNT, 3, " after lookups of the rewritten word");
      diag_write(c, '0, 64'h0);
      one_request(1, lookup_of(line_at(bank, 201)));
      one_request(0, flat_update_of(line_at(bank, 201), 1, 1));
      reg_check(REG_DED_COUNT, 3, " after the diagnostic write");

      // double error in two check bits of an invalid entry
      c = line_at((bank + 1) % model.banks, 5);
      diag_write(c, '0, 64'h3 << 57);
      one_request(0, lookup_of(c));
      one_request(0, flat_update_of(c, 0, 0));
      one_request(1, lookup_of(line_at((bank + 1) % model.banks, 5)));
      reg_check(REG_DED_COUNT, 5, " after a check-bit double error");

      // state 3 reads as shared
      a = line_apart((bank + 2) % model.banks, 77, 4'b0001);
      diag_write(a, tracked(a, 4'b1000, 2'd3), 64'h0);
      one_request(0, lookup_of(a));
      one_request(1, flat_update_of(a, 0, 1));
      one_request(0, lookup_of(a));
      diag_read_check(a);

      // command register rules
      reg_check(REG_DIAG_CMD, 32'h0, " (DIAG_CMD reads as zero)");
      diag_read_check(a);
      reg_write(REG_DIAG_CMD, 32'd3);
      reg_write(REG_DIAG_CMD, 32'd0);
      diag_read_check(a);
      reg_write(REG_DIAG_SEL, {20'b0, 4'(model.banks), 8'd3});
      reg_write(REG_DIAG_CMD, 32'd1, 1);
      reg_write(REG_DIAG_CMD, 32'd2, 1);
      reg_write(REG_DIAG_SEL, {20'b0, 4'd15, 8'd3});
      reg_write(REG_DIAG_CMD, 32'd1, 1);

      // every single-bit error in every bank, corrected on a hit that leaves the entry as it was
      for (int b = 0; b < model.banks; b++) begin
        logic [63:0] flip;
        logic [63:0] written;
        entry_t clean;
        int mark;
        a = line_apart(b, 40 + b, 4'b0101);
        written = '1;
        reg_write(REG_SEC_COUNT, 32'h0);
        reg_write(REG_DIAG_SEL, {20'b0, 4'(b), a[7:0]});
        clean = tracked(a, 4'b0100, 2'd1);
        reg_write(REG_DIAG_WDATA0, clean[31:0]);
        reg_write(REG_DIAG_WDATA1, {7'b0, clean[56:32]});
        for (int i = 0; i < 64; i++) begin
          flip = 64'h1 << i;
          if (flip[31:0] != written[31:0])
            reg_write(REG_DIAG_FLIP0, flip[31:0]);
          if (flip[63:32] != written[63:32])
            reg_write(REG_DIAG_FLIP1, flip[63:32]);
          written = flip;
          reg_write(REG_DIAG_CMD, 32'd2);
          mark = decision_log.size();
          one_request(i % 2, flat_update_of(a, 2, 0));
          expect_snoop(i % 2, a, mark, 4'b0100, 4'b1011, $sformatf("bank %0d, error in bit %0d", b, i));
          expect_word(a, clean, $sformatf("bank %0d, error in bit %0d", b, i), flip);
        end
        reg_check(REG_SEC_COUNT, 64, $sformatf(" after 64 single errors in bank %0d", b));
        reg_write(REG_DIAG_FLIP1, 32'h0);
        reg_write(REG_DIAG_FLIP0, 32'h0);

        // allocations that change only STATE, in a clean set and in a set marked LOST
        a = line_apart(b, 120 + b, 4'b0011);
        clear_set(a);
        one_request(0, flat_update_of(a, 0, 0));
        expect_word(a, tracked(a, 4'b0001, 2'd1), $sformatf("bank %0d, shared allocation", b));
        one_request(1, flat_update_of(a, 0, 1));
        expect_word(a, tracked(a, 4'b0001, 2'd2), $sformatf("bank %0d, unique after shared", b));
        one_request(0, flat_update_of(a, 0, 0));
        expect_word(a, tracked(a, 4'b0001, 2'd1), $sformatf("bank %0d, shared after unique", b));
        mark = decision_log.size();
        one_request(1, flat_update_of(a, 1, 1));
        expect_snoop(1, a, mark, 4'b0001, 4'b1110, $sformatf("bank %0d, unique request from cluster 1", b));
        expect_word(a, tracked(a, 4'b0010, 2'd2), $sformatf("bank %0d, unique allocation from cluster 1", b));
        begin
          entry_t lost;
          lost = tracked(a, 4'b0001, 2'd2);
          lost.lost = 1'b1;
          diag_write(a, lost, 64'h0);
          one_request(0, flat_update_of(a, 0, 0));
          lost.state = 2'd1;
          expect_word(a, lost, $sformatf("bank %0d, shared allocation in a LOST set", b));
        end
        clear_set(a);
      end
      reg_write(REG_SEC_COUNT, 32'h0);

      // lookups and walker reads that follow lookups of their sets
      a = line_apart(bank, 66, 4'b0000);
      diag_write(a, tracked(a, 4'b0001, 2'd1), 64'h1 << $urandom_range(63));
      lookups_by_distance(a);
      clear_set(a);
      lookups_by_distance_every_bank();
      rcl_ready_share = 1000;
      walk_after_lookups(bank, 1);
      forced_walk_after_lookups((bank + 2) % model.banks, 0);

      // traffic over the injected sets and elsewhere, then the counters once more
      gen_kind = GEN_UNIFORM;
      gen_alloc = 300;
      gen_rate[0] = 1000;
      gen_rate[1] = 1000;
      cycles(600);
      stop_traffic();
      wait_quiet();
      reg_write(REG_DED_COUNT, 32'h0);
      finish_run();
    endtask

    // QUEUE HEADS
    // A decision that waits for nothing must not be held by the wait of another decision in
    // its queue. Both ports hold their decisions while each queues a line L behind others,
    // port 0 first. Port 1 is then released alone, so its decisions ahead of L must leave while
    // L waits for port 0. In the second half port 0 is released first and then stays idle, so
    // L at port 1 must leave as soon as it is released. Each round first brings both queues to
    // new places, so that over 81 rounds L meets every pair of places in the two queues.
    task automatic queue_heads();
      int advanced [2];
      advanced[0] = 0;
      advanced[1] = 0;
      for (int round = 0; round < 81; round++) begin
        logic [45:0] line;
        logic [45:0] ahead [4];
        longint released;
        int mark;
        int fill;
        Decision d;
        Decision first;

        // queue places
        for (int p = 0; p < 2; p++) begin
          fill = ((p == 0 ? round % 9 : round / 9) - advanced[p] % 9 + 9) % 9;
          for (int k = 0; k < fill; k++)
            offer(p, lookup_of(random_line()));
          advanced[p] += fill;
        end
        wait_quiet();

        // heads ahead of a waiting decision at port 1
        line = random_line();
        for (int k = 0; k < 4; k++)
          ahead[k] = random_line();
        mark = decision_log.size();
        dec_ready_share[0] = 0;
        dec_ready_share[1] = 0;
        offer(0, lookup_of(random_line()));
        offer(0, lookup_of(line));
        cycles(12);
        for (int k = 0; k < 4; k++)
          offer(1, lookup_of(ahead[k]));
        offer(1, lookup_of(line));
        cycles(30);
        dec_ready_share[1] = 1000;
        released = cycle;
        cycles(30);
        for (int k = 0; k < 4; k++) begin
          d = last_decision(1, ahead[k], mark);
          if (d == null || d.t_accept == NEVER)
            fail($sformatf("round %0d: decision %0d at port 1 not accepted 30 cycles after dec1_ready rose, behind nothing but a later decision that waits for port 0",
                           round, k));
        end
        dec_ready_share[0] = 1000;
        wait_quiet();
        d = last_decision(1, line, mark);
        first = last_decision(0, line, mark);
        if (d != null && first != null && d.t_accept > first.t_accept + 12)
          fail($sformatf("round %0d: decision at port 1 accepted %0d cycles after the older one on its line at port 0",
                         round, d.t_accept - first.t_accept));

        // a waiting decision at port 1 after port 0 has gone idle
        line = random_line();
        ahead[0] = random_line();
        mark = decision_log.size();
        dec_ready_share[0] = 0;
        dec_ready_share[1] = 0;
        offer(0, lookup_of(random_line()));
        offer(0, lookup_of(line));
        cycles(12);
        offer(1, lookup_of(ahead[0]));
        offer(1, lookup_of(line));
        cycles(30);
        dec_ready_share[0] = 1000;
        cycles(20);
        dec_ready_share[1] = 1000;
        released = cycle;
        cycles(30);
        d = last_decision(1, line, mark);
        if (d == null || d.t_accept == NEVER)
          fail($sformatf("round %0d: decision at port 1 not accepted 30 cycles after dec1_ready rose (cycle %0d), with the older one on its line at port 0 accepted and port 0 idle",
                         round, released));
        wait_quiet();
        advanced[0] += 4;
        advanced[1] += 7;
      end
    endtask

    // DIAGNOSTIC READS UNDER LOOKUPS
    // A diagnostic read returns no snoop result. Each bank gets a word with LOST set, which a
    // lookup would see as all clusters, and it is read while port 1 looks up another bank in
    // every cycle, so that a stray result would join one of those decisions.
    task automatic diag_reads_under_lookups();
      for (int b = 0; b < model.banks; b++) begin
        logic [45:0] marked;
        entry_t e;
        marked = line_at(b, 60 + b);
        e = '0;
        e.lost = 1'b1;
        diag_write(marked, e, 64'h0);
        gen_kind = GEN_BANK;
        gen_bank = (b + 1) % model.banks;
        gen_alloc = 0;
        gen_rate[1] = 1000;
        cycles(20);
        diag_read_check(marked);
        diag_read_check(marked);
        stop_traffic();
        wait_quiet();
        clear_set(marked);
      end
    endtask

    // TEST MODE
    // With test_mode high, rst_n resets and releases the clk domain directly. The router is
    // brought up, run, reset in mid-traffic and brought up again in that mode, with scan_en low.
    task automatic test_mode_resets();
      longint accepted_before;
      stop_traffic();
      wait_quiet();
      assert_clk_reset();
      test_mode = 1'b1;
      cycles(8);
      release_clk_reset();
      for (int round = 0; round < 2; round++) begin
        wait_init();
        reg_check(REG_CTRL, 32'h0, " after rst_n with test_mode high");
        reg_write(REG_CTRL, 32'h1);
        accepted_before = accepted_total[0] + accepted_total[1];
        gen_kind = GEN_UNIFORM;
        gen_alloc = 300;
        gen_rate[0] = 1000;
        gen_rate[1] = 1000;
        cycles(300);
        if (accepted_total[0] + accepted_total[1] - accepted_before < 300)
          fail($sformatf("%0d requests accepted in 300 cycles with test_mode high",
                         accepted_total[0] + accepted_total[1] - accepted_before));
        if (round == 0) begin
          clk_reset_pulse(6);
        end
      end
      stop_traffic();
      wait_quiet();
      assert_clk_reset();
      test_mode = 1'b0;
      cycles(8);
      release_clk_reset();
      wait_init();
      reg_write(REG_CTRL, 32'h1);
    endtask

    // RESETS
    // Asserts hresetn alone at a falling hclk edge. The next AHB-Lite access with AHB_RELEASE
    // releases it.
    task automatic hresetn_after(input int edges);
      repeat (edges) @(negedge hclk);
      hresetn = 1'b0;
    endtask

    task automatic test_resets();
      logic [31:0] data;
      logic [31:0] saved_map [8];
      bit error;
      longint lo;
      longint hi;
      start_router(0, MAP_RANDOM);
      credit_mask = '1;
      credit_share = 150;
      gen_kind = GEN_UNIFORM;
      gen_split_banks = 1;
      gen_alloc = 300;
      gen_unique = 300;
      dec_ready_share[0] = 800;
      dec_ready_share[1] = 800;
      rcl_ready_share = 700;
      gen_rate[0] = 1000;
      gen_rate[1] = 1000;
      cycles(400);
      for (int k = 0; k < 8; k++)
        saved_map[k] = model.map_word(k * 32);

      // rst_n alone during traffic and during an AHB transfer that waits for its answer
      fork
        begin
          ahb_access(1, REG_THRESHOLD + 12'd4, 32'h155, 3'd2, data, error, lo, hi);
          if (!error)
            fail("a transfer waiting during rst_n completed with OKAY");
        end
        begin
          @(posedge hclk);
          @(posedge hclk);
          assert_clk_reset();
        end
      join
      reg_read(REG_CTRL, data, 1);
      cycles(10);
      release_clk_reset();

      // an access in the first hclk cycle after the release is either refused or applied
      ahb_access(1, REG_THRESHOLD, 32'h0ab, 3'd2, data, error, lo, hi);
      cycles(12);
      reg_check(REG_THRESHOLD, error ? 32'h7ff : 32'h0ab, " after a write in the first cycle after rst_n");
      if (!error)
        model.threshold[0] = 11'h0ab;
      reg_check(REG_CTRL, 32'h0);
      reg_check(REG_ALLOC_MASK, 32'h001f);
      reg_check(REG_UNIQUE_MASK, 32'h001c);
      reg_check(REG_CLUSTER_SLICES, 32'hffff_ffff);
      reg_check(REG_THRESHOLD + 12'd4, 32'h7ff);
      reg_check(REG_DIAG_SEL, 32'h0);
      check_counters();
      check_occupancy();
      for (int k = 0; k < 8; k++)
        reg_check(REG_MAP + 12'(128 * k), saved_map[k], $sformatf(" (MAP[%0d] kept through rst_n)", 32 * k));
      wait_init();
      cycles(50);
      reg_write(REG_THRESHOLD, 32'h7ff);
      reg_write(REG_CTRL, 32'h1);
      cycles(500);

      // hresetn alone during traffic and during a transfer
      fork
        ahb_access(1, REG_THRESHOLD + 12'd8, 32'h7fe, 3'd2, data, error, lo, hi);
        hresetn_after(2);
      join
      repeat (6) @(negedge hclk);
      ahb_access(0, REG_CTRL, 32'h0, 3'd2, data, error, lo, hi, AHB_RELEASE);
      if (error || data !== 32'h1)
        fail($sformatf("read in the first cycle after hresetn: %s 0x%h", error ? "ERROR" : "OKAY", data));
      reg_read(REG_THRESHOLD + 12'd8, data);
      if (data !== 32'h7ff && data !== 32'h7fe)
        fail($sformatf("THRESHOLD[2] reads 0x%h after a write cut by hresetn", data));
      model.threshold[2] = data[10:0];
      cycles(300);

      // hresetn alone while a read waits for its answer, then transfers back to back
      reg_write(REG_DIAG_FLIP1, 32'hdead_beef);
      reg_write(REG_DIAG_WDATA0, 32'h600d_cafe);
      fork
        ahb_access(0, REG_DIAG_FLIP1, 32'h0, 3'd2, data, error, lo, hi);
        hresetn_after(2);
      join
      repeat (4) @(negedge hclk);
      ahb_access(1, REG_DIAG_WDATA1, 32'h0123_456, 3'd2, data, error, lo, hi, AHB_RELEASE);
      if (error)
        fail("write in the first cycle after hresetn got ERROR");
      reg_write(REG_DIAG_FLIP0, 32'ha5a5_0f0f);
      reg_check(REG_DIAG_WDATA1, 32'h0123_456, " written in the first cycle after hresetn");
      reg_check(REG_DIAG_FLIP0, 32'ha5a5_0f0f, " written after hresetn");
      reg_check(REG_DIAG_WDATA0, 32'h600d_cafe, " across hresetn");
      reg_check(REG_CTRL, 32'h1, " after hresetn");
      reg_write(REG_DIAG_FLIP1, 32'h5a5a_f0f0);
      reg_check(REG_DIAG_FLIP1, 32'h5a5a_f0f0, " written after hresetn");
      reg_write(REG_DIAG_WDATA0, 32'h0);
      reg_write(REG_DIAG_WDATA1, 32'h0);
      reg_write(REG_DIAG_FLIP0, 32'h0);
      reg_write(REG_DIAG_FLIP1, 32'h0);

      // rst_n alone while idle, with every unit gate closed
      stop_traffic();
      wait_quiet();
      reg_write(REG_CTRL, 32'h3);
      reg_write(REG_CLUSTER_SLICES, 32'h0f0f_0f0f);
      reg_write(REG_ALLOC_MASK, 32'h0003);
      cycles(400);
      clk_reset_pulse(16);
      cycles(20);
      reg_check(REG_CTRL, 32'h0, " after rst_n in idle");
      reg_check(REG_CLUSTER_SLICES, 32'hffff_ffff, " after rst_n in idle");
      reg_check(REG_ALLOC_MASK, 32'h001f, " after rst_n in idle");
      wait_init();
      reg_write(REG_CTRL, 32'h1);

      // writes that start while rst_n is low and wait for their answer across its release, which
      // comes zero to five cycles after the address phase
      for (int round = 0; round < 6; round++) begin
        assert_clk_reset();
        cycles(12);
        fork
          begin
            ahb_access(1, REG_THRESHOLD + 12'd8, 32'h0ab, 3'd2, data, error, lo, hi);
            if (!error)
              fail($sformatf("a write that started during rst_n completed with OKAY (round %0d)", round));
          end
          begin
            wait (ahb_state == 1);
            @(posedge hclk);
            cycles(round);
            release_clk_reset();
          end
        join
        cycles(40);
        reg_check(REG_THRESHOLD + 12'd8, 32'h7ff, $sformatf(" after a write that started during rst_n (round %0d)", round));
      end

      // hresetn from the first falling hclk edge after the release of rst_n, with a write as the
      // last transfer before rst_n. Neither reset may bring the write back. Rounds differ in the
      // number of transfers before rst_n.
      for (int round = 0; round < 4; round++) begin
        for (int k = 0; k <= round; k++)
          reg_write(REG_THRESHOLD + 12'd4, 32'h100 + 32'(16 * round + k));
        assert_clk_reset();
        cycles(16);
        release_clk_reset();
        @(negedge hclk);
        hresetn = 1'b0;
        repeat (6) @(negedge hclk);
        hresetn = 1'b1;
        cycles(40);
        reg_check(REG_THRESHOLD + 12'd4, 32'h7ff, $sformatf(" after rst_n and then hresetn (round %0d)", round));
      end
      wait_init();
      reg_write(REG_CTRL, 32'h1);

      // hresetn alone while idle leaves the configuration as it was
      reg_write(REG_THRESHOLD + 12'd12, 32'h345);
      cycles(100);
      @(negedge hclk);
      hresetn = 1'b0;
      repeat (4) @(negedge hclk);
      hresetn = 1'b1;
      reg_check(REG_THRESHOLD + 12'd12, 32'h345, " after hresetn");
      reg_check(REG_CTRL, 32'h1, " after hresetn");
      gen_rate[0] = 1000;
      gen_rate[1] = 1000;
      cycles(400);

      test_mode_resets();
      gen_rate[0] = 1000;
      gen_rate[1] = 1000;
      cycles(200);
      finish_run();
    endtask
  endclass

  TestProgram tests;

  // WATCHDOG AND RUN SELECTION
  initial begin
    longint limit_cycles;
    limit_cycles = 300000;
    void'($value$plusargs("watchdog=%d", limit_cycles));
    wait (cycle > limit_cycles);
    fail($sformatf("watchdog: run %s still going after %0d cycles", test, limit_cycles));
    $display("BENCH FAIL %s: watchdog", test);
    $finish;
  end

  initial begin
    init_code();
    model = new;
    void'($value$plusargs("error_limit=%d", model.error_limit));
    model.power_up(8);
    cycle = 0;
    judge = 0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    for (int p = 0; p < 2; p++) begin
      req_valid[p] = 1'b0;
      req_addr[p] = '0;
      req_core[p] = '0;
      req_opcode[p] = '0;
      dec_ready[p] = 1'b1;
      gen_rate[p] = 0;
      stream_on[p] = 0;
      have_next[p] = 0;
      idle_left[p] = 0;
      dec_ready_share[p] = 1000;
      accepted_total[p] = 0;
      handed_over[p] = 0;
      outstanding_max[p] = 0;
      dec_waiting[p] = 0;
      dec_valid_before[p] = 0;
    end
    crd_valid = '0;
    rcl_ready = 1'b1;
    rcl_ready_share = 1000;
    credit_share = 0;
    credit_mask = '0;
    credit_pulse = '0;
    for (int c = 0; c < 4; c++)
      hover_target[c] = -1;
    gen_kind = GEN_UNIFORM;
    gen_alloc = 0;
    gen_unique = 0;
    gen_bank = 0;
    gen_pool_share = 0;
    gen_core_cluster = -1;
    gen_split_banks = 0;
    enable_maybe = 0;
    ties_checked = 0;
    walk_follow = 0;
    fallback_toggles = 0;
    rcl_waiting = 0;
    last_recall_cycle = 0;
    ahb_transfers = 0;
    hsel = 1'b0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'd2;
    hburst = 3'd0;
    hprot = 4'd3;
    hwdata = '0;

    if (!$value$plusargs("test=%s", test))
      test = "workload";
    tests = new;
    case (test)
      "workload":     tests.test_workload();
      "latency":      tests.test_latency();
      "idle":         tests.test_idle();
      "quarter":      tests.test_quarter();
      "hazards":      tests.test_hazards();
      "maps":         tests.test_maps();
      "walks":        tests.test_walks();
      "fallback":     tests.test_fallback();
      "backpressure": tests.test_backpressure();
      "ecc":          tests.test_ecc();
      "resets":       tests.test_resets();
      "models":       tests.test_models();
      default: begin
        $display("BENCH FAIL unknown test %s", test);
        $finish;
      end
    endcase
  end

endmodule
