`timescale 1ns/1ps

package snc_tb_pkg;

  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;

  // REGISTER MAP
  localparam logic [11:0] REG_ID             = 12'h000;
  localparam logic [11:0] REG_CTRL           = 12'h004;
  localparam logic [11:0] REG_STATUS         = 12'h008;
  localparam logic [11:0] REG_ALLOC_MASK     = 12'h00c;
  localparam logic [11:0] REG_UNIQUE_MASK    = 12'h010;
  localparam logic [11:0] REG_CLUSTER_SLICES = 12'h014;
  localparam logic [11:0] REG_THRESHOLD      = 12'h020;
  localparam logic [11:0] REG_SEC_COUNT      = 12'h030;
  localparam logic [11:0] REG_DED_COUNT      = 12'h034;
  localparam logic [11:0] REG_MAP_ERRORS     = 12'h038;
  localparam logic [11:0] REG_DIAG_SEL       = 12'h040;
  localparam logic [11:0] REG_DIAG_CMD       = 12'h044;
  localparam logic [11:0] REG_DIAG_WDATA0    = 12'h048;
  localparam logic [11:0] REG_DIAG_WDATA1    = 12'h04c;
  localparam logic [11:0] REG_DIAG_FLIP0     = 12'h050;
  localparam logic [11:0] REG_DIAG_FLIP1     = 12'h054;
  localparam logic [11:0] REG_DIAG_RDATA0    = 12'h058;
  localparam logic [11:0] REG_DIAG_RDATA1    = 12'h05c;
  localparam logic [11:0] REG_OCCUPANCY      = 12'h100;
  localparam logic [11:0] REG_CLUSTER_SUM    = 12'h180;
  localparam logic [11:0] REG_MAP            = 12'h400;

  // SHADOW ENTRY
  typedef struct packed {
    logic [8:0]  spare;
    logic        lost;
    logic [2:0]  fb;
    logic [1:0]  state;
    logic [3:0]  owners;
    logic [37:0] tag;
  } entry_t;

  typedef struct packed {
    logic [45:0] line;
    logic [3:0]  owners;
    logic [1:0]  cause;
  } recall_t;

  typedef struct {
    logic [4:0] slice;
    logic [2:0] chgrp;
    bit         diverted;
    logic [1:0] home;
    bit         update;
    logic [2:0] fb;
    bit         map_error;
    bit         map_error_may;
    int         mode_choice;  // -1 when the mode was not in doubt, else 0 old and 1 new
    int         map_choice;
  } route_t;

  // ADDRESS HASHES
  function automatic int unsigned fold(logic [45:0] line, int width);
    int unsigned result;
    result = 0;
    for (int low = 0; low < 46; low += width) begin
      int unsigned group;
      group = 0;
      for (int b = 0; b < width; b++)
        if (low + b < 46 && line[low + b])
          group |= (1 << b);
      result ^= group;
    end
    return result;
  endfunction

  function automatic int bank_of(logic [45:0] line, int banks);
    return int'(fold(line, 6)) % banks;
  endfunction

  function automatic int map_index(logic [51:0] addr, logic [1:0] granule);
    logic [51:0] shifted;
    shifted = addr >> (30 + 2 * granule);
    return int'(shifted[7:0]);
  endfunction

  // Moves a line into the wanted bank by changing line bits 41:36, which lie in the tag
  // and in one fold group of their own.
  function automatic logic [45:0] line_in_bank(logic [45:0] line, int bank, int banks);
    int unsigned current;
    int unsigned wanted;
    current = fold(line, 6);
    wanted = bank + banks * $urandom_range((63 - bank) / banks, 0);
    line[41:36] = line[41:36] ^ 6'(current ^ wanted);
    return line;
  endfunction

  // SEC-DED CODE
  logic [6:0] code_column [57];

  function automatic void init_code();
    int count3;
    int count5;
    count3 = 0;
    count5 = 0;
    for (int value = 0; value < 128; value++) begin
      logic [6:0] pattern;
      pattern = 7'(value);
      if ($countones(pattern) == 3) begin
        code_column[count3] = pattern;
        count3++;
      end
    end
    for (int value = 0; value < 128; value++) begin
      logic [6:0] pattern;
      pattern = 7'(value);
      if ($countones(pattern) == 5) begin
        code_column[35 + count5] = pattern;
        count5++;
      end
    end
    code_column[56] = 7'h7f;
  endfunction

  function automatic logic [6:0] check_bits(logic [56:0] data);
    logic [6:0] check;
    check = '0;
    for (int i = 0; i < 57; i++)
      if (data[i])
        check ^= code_column[i];
    return check;
  endfunction

  function automatic logic [63:0] encode(logic [56:0] data);
    return {check_bits(data), data};
  endfunction

  // error: 0 clean, 1 corrected, 2 double
  function automatic logic [56:0] decode(logic [63:0] word, output int error);
    logic [6:0]  syndrome;
    logic [56:0] data;
    data = word[56:0];
    syndrome = word[63:57] ^ check_bits(data);
    error = 0;
    if (syndrome != 0) begin
      error = 2;
      if ($countones(syndrome) == 1)
        error = 1;
      for (int i = 0; i < 57; i++)
        if (code_column[i] == syndrome) begin
          data[i] = ~data[i];
          error = 1;
        end
    end
    return data;
  endfunction

  // AFFINITY MAP
  function automatic logic [31:0] map_stored(logic [31:0] written, bit parity_flip);
    logic [31:0] word;
    word = '0;
    word[13:0] = written[13:0];
    word[14] = (^written[13:0]) ^ parity_flip;
    return word;
  endfunction

  function automatic logic [31:0] map_entry(int home, int chgrp, int slices, bit valid);
    logic [31:0] word;
    word = '0;
    word[1:0] = 2'(home);
    word[4:2] = 3'(chgrp);
    word[12:5] = 8'(slices);
    word[13] = valid;
    return word;
  endfunction

  // ROUTING DECISION
  function automatic logic [4:0] cluster_hash_slice(logic [45:0] line, logic [1:0] home, logic [7:0] slices,
                                                   logic [31:0] cluster_slices);
    logic [7:0] candidates;
    int start;
    candidates = slices & cluster_slices[8 * home +: 8];
    if (candidates == 0)
      candidates = cluster_slices[8 * home +: 8];
    if (candidates == 0)
      return 5'(fold(line, 5));
    start = int'(fold(line, 3));
    for (int step = 0; step < 8; step++)
      if (candidates[(start + step) % 8])
        return {home, 3'((start + step) % 8)};
    return 5'(fold(line, 5));
  endfunction

  function automatic route_t route_request(logic [45:0] line, logic [4:0] core, logic [3:0] opcode,
                                           bit mode, logic [31:0] entry, logic [3:0] fallback,
                                           logic [15:0] alloc_mask, logic [31:0] cluster_slices);
    route_t r;
    bit parity_good;
    bit usable;
    bit allocates;
    logic [4:0] global_slice;
    logic [4:0] hashed_slice;

    parity_good = (^entry[14:0]) == 1'b0;
    usable = entry[13] && parity_good;
    allocates = alloc_mask[opcode];
    global_slice = 5'(fold(line, 5));
    r.diverted = 0;
    r.fb = '0;
    r.mode_choice = -1;
    r.map_choice = -1;
    r.map_error = !mode && !parity_good;
    r.map_error_may = 0;

    if (mode || !usable) begin
      r.slice = global_slice;
      r.chgrp = 3'(fold(line, 3));
      r.home = r.slice[4:3];
    end else begin
      r.home = entry[1:0];
      r.chgrp = entry[4:2];
      if (allocates && fallback[r.home]) begin
        r.diverted = 1;
        r.slice = global_slice;
        r.fb = {1'b1, r.home};
      end else
        r.slice = cluster_hash_slice(line, r.home, entry[12:5], cluster_slices);
    end
    hashed_slice = usable ? cluster_hash_slice(line, entry[1:0], entry[12:5], cluster_slices) : global_slice;
    r.update = allocates && (r.diverted || global_slice[4:3] != core[4:3] || hashed_slice[4:3] != core[4:3]);
    return r;
  endfunction

  // TRANSACTIONS
  class Request;
    int          port;
    logic [51:0] addr;
    logic [4:0]  core;
    logic [3:0]  opcode;
    longint      t_accept;
    longint      t_hash;         // latest possible grant, the order in which the model processes
    longint      h_lo;
    longint      h_hi;
    bit          exact;
    longint      t_dec_first;
    longint      t_dec_accept;
    logic [3:0]  can_over;
    logic [3:0]  can_under;
  endclass

  class Decision;
    int          port;
    longint      t_accept;
    logic [4:0]  slice;
    logic [2:0]  chgrp;
    logic [3:0]  snoop;
    logic [51:0] addr;
    logic [4:0]  core;
    logic [3:0]  opcode;
    longint      t_first;
  endclass

  class SeenRecall;
    int          set_id;
    int          index;
    logic [45:0] line;
    logic [3:0]  owners;
    logic [1:0]  cause;
    longint      t_seen;
    longint      t_accept;
  endclass

  // Forwarding of an operation from the one before it on its set
  localparam int FWD_NO    = 0;
  localparam int FWD_MAYBE = 1;
  localparam int FWD_YES   = 2;

  // The plan pushes a walker read's recall at its merge stage, four cycles after its grant,
  // so the recall is seen at the port six cycles after the grant at the earliest.
  localparam int WALKER_RECALL_CYCLES = 6;

  // One possible content of a shadow set, with the recalls it has pushed since the last drain
  // and the number of walks that have passed it. It also carries the errors that its own
  // history of lookups and walker reads counted on the set and that the model has not yet
  // taken as certain, as a range by kind (1 single, 2 double).
  class Hyp;
    logic [63:0] word;
    bit          known;
    int          walks_done;
    recall_t     recalls[$];
    longint      producers[$];   // hash-stage cycle of the request that pushed each recall, -1 for a walk
    int          count_low [3];
    int          count_high [3];

    function Hyp copy();
      Hyp other;
      other = new;
      other.word = word;
      other.known = known;
      other.walks_done = walks_done;
      other.recalls = recalls;
      other.producers = producers;
      other.count_low = count_low;
      other.count_high = count_high;
      return other;
    endfunction

    function bit same(Hyp other);
      if (word != other.word || known != other.known || walks_done != other.walks_done)
        return 0;
      if (recalls.size() != other.recalls.size())
        return 0;
      foreach (recalls[i])
        if (recalls[i] != other.recalls[i])
          return 0;
      return 1;
    endfunction

    // An operation that read an error of the given kind (0 for none) counts it once, unless
    // it was forwarded.
    function void count(int error, int forward);
      if (error == 0 || forward == FWD_YES)
        return;
      count_high[error]++;
      if (forward == FWD_NO)
        count_low[error]++;
    endfunction

    function void take_count(int kind, int amount);
      count_low[kind] -= amount;
      count_high[kind] -= amount;
    endfunction

    function void clear_count(int kind);
      count_low[kind] = 0;
      count_high[kind] = 0;
    endfunction

    // Another state with the same content: keep the union of the two count ranges.
    function void join_counts(Hyp other);
      for (int kind = 1; kind <= 2; kind++) begin
        if (other.count_low[kind] < count_low[kind])
          count_low[kind] = other.count_low[kind];
        if (other.count_high[kind] > count_high[kind])
          count_high[kind] = other.count_high[kind];
      end
    endfunction
  endclass

  typedef Hyp hyp_queue_t[$];

  class SetModel;
    Hyp        hyps[$];
    SeenRecall seen[$];
    longint    last_op;
    longint    last_op_lo;
    bit        last_op_exact;
    bit        unjudged;       // set after an error on the set, whose state the model then no longer knows
  endclass

  class Change;
    bit          is_map;
    int          index;
    logic [31:0] value;
    longint      lo;
    longint      hi;
  endclass

  typedef struct {
    bit         mode;
    logic [3:0] clusters;
    bit         started;
    longint     t_earliest;
    longint     t_latest;
    longint     end_by;
  } walk_t;

  // ROUTER MODEL
  class RouterModel;
    int     banks;
    longint now;
    realtime time_ns;
    int     errors;
    int     error_limit;
    int     decisions_checked;
    int     ambiguous_routes;
    int     updates_seen;

    // configuration as the router holds it
    bit          mode;
    bit          mode_written;
    logic [1:0]  granule;
    bit          parity_flip;
    logic [15:0] alloc_mask;
    logic [15:0] unique_mask;
    logic [31:0] cluster_slices;
    logic [10:0] threshold [4];
    logic [31:0] map [256];
    bit          map_known [256];
    logic [11:0] diag_sel;
    logic [63:0] diag_wdata;
    logic [63:0] diag_flip;
    logic [63:0] diag_rdata;
    bit          diag_rdata_known;
    Change       changes[$];

    // occupancy and fallback
    int         occupancy [32];
    bit         over_now [4];
    logic [3:0] over_hist [64];
    longint     dwell_start [4];
    longint     dwell_end [4];
    localparam int DWELL = 4096;
    bit         fallback_quiet;

    // counters
    int sec_min, sec_max, ded_min, ded_max, map_errors_min, map_errors_max;

    // requests and decisions
    Request  pending0[$];
    Request  pending1[$];
    Request  last_decided [2];
    Request  last_processed;
    bit      log_grants;
    Request  granted_log[$];
    Decision decided0[$];
    Decision decided1[$];
    Request  shown0[$];
    Request  shown1[$];
    Request  by_line[logic [45:0]][$];
    longint  last_accept_dec [2];
    int      max_outstanding [2];
    longint  latency_max;
    longint  latency_min;
    bit      check_latency;

    // shadow sets, walks and recalls
    SetModel   sets[];
    walk_t     walks[$];
    int        walk_base;
    SeenRecall unmatched[$];
    int        recalls_seen;
    int        walk_recalls_seen;
    int        displacements_seen;

    function new();
      error_limit = 25;
      errors = 0;
      banks = 8;
    endfunction

    function void fail(string text);
      errors++;
      if (errors <= error_limit)
        $display("ERROR at %0.3f ns (cycle %0d): %s", time_ns, now, text);
      if (errors == error_limit)
        $display("ERROR further errors are counted but not printed");
    endfunction

    function int set_id(logic [45:0] line);
      return bank_of(line, banks) * 256 + int'(line[7:0]);
    endfunction

    function Hyp init_hyp();
      Hyp h;
      h = new;
      h.word = encode('0);
      h.known = 1;
      h.walks_done = walk_base;
      return h;
    endfunction

    // RESET
    function void reset_clk_domain();
      mode = 0;
      mode_written = 0;
      granule = 0;
      parity_flip = 0;
      alloc_mask = 16'h001f;
      unique_mask = 16'h001c;
      cluster_slices = 32'hffff_ffff;
      for (int c = 0; c < 4; c++) begin
        threshold[c] = 11'h7ff;
        over_now[c] = 0;
        dwell_start[c] = -1;
        dwell_end[c] = -100;
      end
      foreach (over_hist[i])
        over_hist[i] = '0;
      diag_sel = '0;
      diag_wdata = '0;
      diag_flip = '0;
      diag_rdata = '0;
      diag_rdata_known = 1;
      changes.delete();
      for (int s = 0; s < 32; s++)
        occupancy[s] = 0;
      sec_min = 0; sec_max = 0;
      ded_min = 0; ded_max = 0;
      map_errors_min = 0; map_errors_max = 0;
      pending0.delete();
      pending1.delete();
      decided0.delete();
      decided1.delete();
      shown0.delete();
      shown1.delete();
      by_line.delete();
      last_decided[0] = null;
      last_decided[1] = null;
      last_processed = null;
      granted_log.delete();
      last_accept_dec[0] = -100;
      last_accept_dec[1] = -100;
      walks.delete();
      walk_base = 0;
      unmatched.delete();
      sets = new[banks * 256];
      foreach (sets[i]) begin
        sets[i] = new;
        sets[i].hyps.push_back(init_hyp());
        sets[i].last_op = -100;
        sets[i].last_op_lo = -100;
      end
    endfunction

    function void power_up(int bank_count);
      banks = bank_count;
      foreach (map_known[i])
        map_known[i] = 0;
      latency_max = 0;
      latency_min = NEVER;
      reset_clk_domain();
    endfunction

    // PORT EVENTS
    // The cycle in which a request leaves the hash stage (its grant) is not visible at the
    // request port. It lies in [h_lo, h_hi]: after the edge that accepted it and after the grant
    // ahead of it, and no later than seven cycles before its decision appears. A decision that
    // appears while its port showed nothing in the cycle before gives the grant exactly.
    function void accept(int port, logic [51:0] addr, logic [4:0] core, logic [3:0] opcode);
      Request r;
      r = new;
      r.port = port;
      r.addr = addr;
      r.core = core;
      r.opcode = opcode;
      r.t_accept = now;
      r.h_lo = now + 1;
      r.h_hi = NEVER;
      r.t_hash = -1;
      r.exact = 0;
      r.t_dec_first = NEVER;
      r.t_dec_accept = NEVER;
      by_line[addr[51:6]].push_back(r);
      if (port == 0)
        pending0.push_back(r);
      else
        pending1.push_back(r);
    endfunction

    function void decision_seen(int port, Decision d, bit port_was_idle);
      Request r;
      Request ahead;
      Request same_line[$];
      int index;
      int outstanding;
      bit waited;
      if (port == 0) begin
        index = decided0.size();
        outstanding = pending0.size();
      end else begin
        index = decided1.size();
        outstanding = pending1.size();
      end
      if (index >= outstanding) begin
        fail($sformatf("port %0d decision for 0x%h has no outstanding request", port, d.addr));
        return;
      end
      r = (port == 0) ? pending0[index] : pending1[index];
      r.t_dec_first = d.t_first;
      if (port == 0)
        shown0.push_back(r);
      else
        shown1.push_back(r);

      // grant range
      ahead = last_decided[port];
      if (ahead != null && ahead.h_lo + 1 > r.h_lo)
        r.h_lo = ahead.h_lo + 1;
      r.h_hi = d.t_first - 8;
      if (r.h_hi < r.t_accept + 1)
        fail($sformatf("port %0d decision for 0x%h valid %0d cycles after its acceptance, at least 8 expected",
                       port, d.addr, d.t_first - 1 - r.t_accept));
      else if (r.h_hi < r.h_lo)
        fail($sformatf("port %0d decision for 0x%h came less than a cycle after the decision ahead of it allows",
                       port, d.addr));
      if (r.h_hi < r.h_lo)
        r.h_lo = r.h_hi;

      // line order across ports, for older requests whose grant is certainly earlier; a
      // decision that appears at the edge where such a decision left may have waited for it
      waited = 0;
      same_line = by_line[r.addr[51:6]];
      foreach (same_line[k]) begin
        Request older;
        older = same_line[k];
        if (older.port == port || older.h_hi == NEVER || older.t_accept > r.t_accept)
          continue;
        if (older.t_dec_accept == d.t_first - 1)
          waited = 1;
        if (older.h_hi < r.h_lo && older.t_dec_accept >= d.t_first)
          fail($sformatf("port %0d decision for line 0x%h left before the older decision at port %0d was accepted",
                         port, r.addr[51:6], older.port));
      end
      if (port_was_idle && !waited)
        r.h_lo = r.h_hi;
      r.exact = r.h_lo == r.h_hi;
      r.t_hash = r.h_hi;
      r.can_over = '0;
      r.can_under = '0;
      if (r.h_hi - r.h_lo <= 40 && now - (r.h_lo - 4) < 60)
        for (longint h = r.h_lo; h <= r.h_hi; h++) begin
          r.can_over |= over_hist[(h - 4) % 64];
          r.can_under |= ~over_hist[(h - 4) % 64];
        end
      else begin
        r.can_over = '1;
        r.can_under = '1;
      end
      if (r.exact)
        skid_check(port, index);
      last_decided[port] = r;

      if (check_latency) begin
        if (d.t_first - 1 - r.t_accept > latency_max)
          latency_max = d.t_first - 1 - r.t_accept;
        if (d.t_first - 1 - r.t_accept < latency_min)
          latency_min = d.t_first - 1 - r.t_accept;
      end
      if (port == 0)
        decided0.push_back(d);
      else
        decided1.push_back(d);
    endfunction

    // A request accepted while the request ahead of it is still at the hash stage waits in the
    // skid register, and the port must take nothing more before the edge on which that request
    // moves on (ready is registered, so it may rise for that edge).
    function void skid_check(int port, int index);
      Request held;
      Request waiting;
      Request next;
      int size;
      size = (port == 0) ? pending0.size() : pending1.size();
      if (index + 2 >= size)
        return;
      held = (port == 0) ? pending0[index] : pending1[index];
      waiting = (port == 0) ? pending0[index + 1] : pending1[index + 1];
      next = (port == 0) ? pending0[index + 2] : pending1[index + 2];
      if (waiting.t_accept < held.h_hi && next.t_accept < held.h_hi)
        fail($sformatf("port %0d accepted 0x%h while 0x%h waited in its skid register", port, next.addr, waiting.addr));
    endfunction

    function void decision_accepted(int port, logic [4:0] slice);
      Request r;
      last_accept_dec[port] = now;
      if (port == 0 && shown0.size() > 0) r = shown0.pop_front();
      else if (port == 1 && shown1.size() > 0) r = shown1.pop_front();
      else return;
      r.t_dec_accept = now;
    endfunction

    // The tie rule, checked on exact grants: when both ports want one bank in a cycle, a port
    // held in the cycle before wins, else the port that lost the last tie. A request is at the
    // hash stage from the edge after it is accepted or after the grant ahead of it, whichever
    // is later, until its own grant.
    function int check_ties();
      int occupant [2][longint];
      Request requests [2][$];
      longint edges[$];
      int last_loser;
      int ties;
      foreach (granted_log[i])
        requests[granted_log[i].port].push_back(granted_log[i]);
      for (int p = 0; p < 2; p++)
        for (int i = 0; i < requests[p].size(); i++) begin
          Request r;
          longint enter;
          r = requests[p][i];
          if (!r.exact || (i > 0 && !requests[p][i - 1].exact))
            continue;
          enter = r.t_accept;
          if (i > 0 && requests[p][i - 1].h_hi > enter)
            enter = requests[p][i - 1].h_hi;
          for (longint e = enter + 1; e <= r.h_hi; e++)
            occupant[p][e] = i;
        end
      for (int p = 0; p < 2; p++)
        for (int i = 0; i < requests[p].size(); i++)
          for (longint e = requests[p][i].t_accept + 1; e <= requests[p][i].h_hi; e++)
            if (occupant[0].exists(e) && occupant[1].exists(e) && occupant[0][e] == i && p == 0)
              edges.push_back(e);
      edges.sort();
      last_loser = -1;
      ties = 0;
      foreach (edges[k]) begin
        longint e;
        Request a;
        Request b;
        bit held [2];
        int winner;
        int expected;
        e = edges[k];
        a = requests[0][occupant[0][e]];
        b = requests[1][occupant[1][e]];
        if (bank_of(a.addr[51:6], banks) != bank_of(b.addr[51:6], banks))
          continue;
        for (int p = 0; p < 2; p++)
          held[p] = occupant[p].exists(e - 1) && requests[p][occupant[p][e - 1]].h_hi > e - 1;
        if ((a.h_hi == e) == (b.h_hi == e)) begin
          fail($sformatf("tie for bank %0d at cycle %0d: %s", bank_of(a.addr[51:6], banks), e,
                         a.h_hi == e ? "both ports proceeded" : "neither port proceeded"));
          continue;
        end
        winner = (a.h_hi == e) ? 0 : 1;
        expected = (held[0] != held[1]) ? (held[0] ? 0 : 1) : last_loser;
        if (expected >= 0 && winner != expected)
          fail($sformatf("tie for bank %0d at cycle %0d: port %0d proceeded, expected port %0d",
                         bank_of(a.addr[51:6], banks), e, winner, expected));
        last_loser = 1 - winner;
        ties++;
      end
      return ties;
    endfunction

    // A recall pushed by a request must wait for every decision on its line that was queued
    // before the push, which is certain for requests granted four cycles or more before it.
    function void recall_order_check(SeenRecall seen, longint producer);
      Request same_line[$];
      if (producer < 0 || !by_line.exists(seen.line))
        return;
      same_line = by_line[seen.line];
      foreach (same_line[k]) begin
        Request older;
        older = same_line[k];
        if (older.h_hi == NEVER || older.h_hi > producer - 4)
          continue;
        if (older.t_dec_accept >= seen.t_seen)
          fail($sformatf("recall of line 0x%h sent before the older decision at port %0d was accepted",
                         seen.line, older.port));
      end
    endfunction

    function int outstanding(int port);
      return (port == 0) ? pending0.size() : pending1.size();
    endfunction

    // OCCUPANCY AND FALLBACK
    function void occupancy_step(bit [1:0] fired, logic [4:0] slice0, logic [4:0] slice1, logic [31:0] credits);
      logic [3:0] over;
      for (int s = 0; s < 32; s++) begin
        int change;
        change = 0;
        if (fired[0] && slice0 == s) change++;
        if (fired[1] && slice1 == s) change++;
        if (credits[s]) change--;
        occupancy[s] += change;
        if (occupancy[s] < 0) occupancy[s] = 0;
        if (occupancy[s] > 255) occupancy[s] = 255;
      end
      for (int c = 0; c < 4; c++) begin
        over[c] = cluster_sum(c) > threshold[c];
        if (over[c] && !over_now[c] && dwell_start[c] >= 0)
          dwell_start[c] = -1;
        if (over[c] && !over_now[c] && dwell_end[c] > now - 12) begin
          fail($sformatf("cluster %0d re-entered fallback at the end of its dwell, which the bench cannot judge", c));
          dwell_end[c] = -100;
        end
        if (!over[c] && over_now[c])
          dwell_start[c] = now;
        if (!over[c] && dwell_start[c] >= 0 && now - dwell_start[c] == DWELL - 8) begin
          add_trigger(0, 4'(1 << c), now, now + 24);
          dwell_start[c] = -1;
          dwell_end[c] = now;
        end
        over_now[c] = over[c];
      end
      over_hist[now % 64] = over;
    endfunction

    function int cluster_sum(int c);
      int sum;
      sum = 0;
      for (int k = 0; k < 8; k++)
        sum += occupancy[8 * c + k];
      return sum;
    endfunction

    function logic [3:0] fallback_flags();
      logic [3:0] flags;
      for (int c = 0; c < 4; c++)
        flags[c] = over_now[c];
      return flags;
    endfunction

    function logic [3:0] dwell_flags();
      logic [3:0] flags;
      for (int c = 0; c < 4; c++)
        flags[c] = dwell_start[c] >= 0;
      return flags;
    endfunction

    // WALKS
    function void add_trigger(bit trigger_mode, logic [3:0] clusters, longint earliest, longint latest);
      if (walks.size() > 0 && !walks[$].started) begin
        walks[$].mode |= trigger_mode;
        walks[$].clusters |= clusters;
        walks[$].t_latest = latest;
      end else begin
        walk_t w;
        w.mode = trigger_mode;
        w.clusters = clusters;
        w.started = 0;
        w.t_earliest = earliest;
        w.t_latest = latest;
        w.end_by = -1;
        walks.push_back(w);
      end
    endfunction

    function void status_seen(logic [31:0] status, longint lo, longint hi);
      bit active;
      int last_started;
      active = status[1];
      last_started = -1;
      foreach (walks[k]) begin
        if (walks[k].end_by >= 0) begin
          last_started = k;
          continue;
        end
        if (lo < walks[k].t_latest)
          break;
        if (!walks[k].started) begin
          if ((walks[k].mode && status[12]) || (walks[k].clusters & status[11:8]) != 0)
            break;
          walks[k].started = 1;
        end
        if (last_started >= 0 && walks[last_started].end_by < 0)
          walks[last_started].end_by = hi;
        last_started = k;
      end
      if (!active && last_started >= 0 && walks[last_started].end_by < 0)
        walks[last_started].end_by = hi;
    endfunction

    function bit walks_open();
      return walks.size() > 0;
    endfunction

    function bit walk_matches(walk_t w, entry_t e);
      if (e.state == 0)
        return 0;
      return w.mode || (e.fb[2] && w.clusters[e.fb[1:0]]);
    endfunction

    // Applies the walk layers up to count (absolute) to a hypothesis. The first layer's read
    // is forwarded as given (FWD_NO or FWD_YES), the later ones never, because walks lie far
    // apart. A forwarded read of a word with a double error comes from a lookup, which saw an
    // invalid entry, so it leaves the word in place. Returns 0 when a recall it pushes
    // contradicts the recalls seen for the set.
    function bit apply_walks(Hyp h, int set_number, SetModel s, int count, int first_forward = FWD_NO);
      int forward;
      forward = first_forward;
      while (h.walks_done < count) begin
        walk_t w;
        logic [56:0] data;
        entry_t e;
        int error;
        w = walks[h.walks_done - walk_base];
        data = decode(h.word, error);
        e = entry_t'(data);
        h.count(error, forward);
        if (error == 2) begin
          entry_t cleared;
          cleared = '0;
          cleared.lost = 1'b1;
          if (forward != FWD_YES)
            h.word = encode(57'(cleared));
        end else if (walk_matches(w, e)) begin
          recall_t r;
          entry_t cleared;
          r.line = {e.tag, 8'(set_number % 256)};
          r.owners = e.owners;
          r.cause = w.mode ? 2'd0 : 2'd1;
          if (!push_recall(h, s, r, -1))
            return 0;
          cleared = '0;
          cleared.lost = e.lost;
          h.word = encode(57'(cleared));
        end
        h.walks_done++;
        forward = FWD_NO;
      end
      return 1;
    endfunction

    // The hypotheses that walk layers up to count give, with the first layer's read forwarded
    // as given. A read that may be forwarded gives both outcomes where they differ.
    function hyp_queue_t walk_variants(Hyp prior, int set_number, SetModel s, int count, int forward);
      hyp_queue_t result;
      Hyp plain;
      Hyp passed;
      bit plain_fits;
      bit passed_fits;
      plain = prior.copy();
      if (count <= prior.walks_done) begin
        result.push_back(plain);
        return result;
      end
      if (forward != FWD_MAYBE) begin
        if (apply_walks(plain, set_number, s, count, forward))
          result.push_back(plain);
        return result;
      end
      passed = prior.copy();
      plain_fits = apply_walks(plain, set_number, s, count, FWD_NO);
      passed_fits = apply_walks(passed, set_number, s, count, FWD_YES);
      if (plain_fits && passed_fits && plain.same(passed)) begin
        plain.count_low = passed.count_low;
        result.push_back(plain);
        return result;
      end
      if (plain_fits)
        result.push_back(plain);
      if (passed_fits)
        result.push_back(passed);
      return result;
    endfunction

    // Walker reads that a hypothesis places after the last request on the set, p, must have
    // pushed their recalls (from index first on) late enough to be seen when they were.
    function bit walker_recalls_fit(Hyp h, SetModel s, int first);
      if (s.unjudged)
        return 1;
      for (int k = first; k < h.recalls.size() && k < s.seen.size(); k++)
        if (h.producers[k] == -1 && s.seen[k].t_seen < s.last_op_lo + 1 + WALKER_RECALL_CYCLES)
          return 0;
      return 1;
    endfunction

    // A walker read of a set follows the last request on it, p. It is forwarded when it
    // comes one or two cycles after p, and it cannot come before the walk's earliest start.
    function int walker_after(SetModel s, int walk_number);
      if (s.last_op + 2 < walks[walk_number - walk_base].t_earliest)
        return FWD_NO;
      return FWD_MAYBE;
    endfunction

    // ERROR COUNTS
    // sec_min and sec_max (ded_ likewise) hold the errors counted for certain. What a set's
    // states still hold is moved there once every state agrees on it.
    function void settle_counts(SetModel s);
      for (int kind = 1; kind <= 2; kind++) begin
        int common;
        common = s.hyps.size() > 0 ? s.hyps[0].count_low[kind] : 0;
        foreach (s.hyps[i])
          if (s.hyps[i].count_low[kind] < common)
            common = s.hyps[i].count_low[kind];
        foreach (s.hyps[i])
          s.hyps[i].take_count(kind, common);
        if (kind == 1) begin
          sec_min += common;
          sec_max += common;
        end else begin
          ded_min += common;
          ded_max += common;
        end
      end
    endfunction

    function void clear_counts(int kind);
      foreach (sets[id])
        foreach (sets[id].hyps[i])
          sets[id].hyps[i].clear_count(kind);
    endfunction

    // Bounds of the counters: the certain counts, then for each set the most that one of its
    // states may still have counted, and once more for each open walk that has not yet passed
    // a state holding an error. The registers saturate at 0xFFFF.
    function void counter_bounds(output int sec_low, output int sec_high, output int ded_low, output int ded_high);
      sec_low = sec_min;
      sec_high = sec_max;
      ded_low = ded_min;
      ded_high = ded_max;
      foreach (sets[id]) begin
        int most [3];
        most = '{0, 0, 0};
        foreach (sets[id].hyps[i]) begin
          Hyp h;
          int error;
          int pending;
          h = sets[id].hyps[i];
          void'(decode(h.word, error));
          pending = walk_base + walks.size() - h.walks_done;
          for (int kind = 1; kind <= 2; kind++)
            if (h.count_high[kind] + (error == kind ? pending : 0) > most[kind])
              most[kind] = h.count_high[kind] + (error == kind ? pending : 0);
        end
        sec_high += most[1];
        ded_high += most[2];
      end
      sec_low = saturated(sec_low);
      sec_high = saturated(sec_high);
      ded_low = saturated(ded_low);
      ded_high = saturated(ded_high);
    endfunction

    function int saturated(int count);
      return (count > 32'hffff) ? 32'hffff : count;
    endfunction

    function bit push_recall(Hyp h, SetModel s, recall_t r, longint producer);
      int index;
      index = h.recalls.size();
      h.recalls.push_back(r);
      h.producers.push_back(producer);
      if (index < s.seen.size()) begin
        SeenRecall seen;
        seen = s.seen[index];
        if (seen.line != r.line || seen.owners != r.owners || seen.cause != r.cause)
          return 0;
      end
      return 1;
    endfunction

    // CONFIGURATION
    function void fold_changes(longint h);
      while (changes.size() > 0 && changes[0].hi < h) begin
        if (changes[0].is_map) begin
          map[changes[0].index] = changes[0].value;
          map_known[changes[0].index] = 1;
        end else
          mode = changes[0].value[0];
        void'(changes.pop_front());
      end
    endfunction

    function void relevant_changes(bit is_map, int index, ref Change list[$]);
      foreach (changes[k])
        if (changes[k].is_map == is_map && (!is_map || changes[k].index == index))
          list.push_back(changes[k]);
    endfunction

    // A request showed that exactly the first count of the pending writes of one kind had
    // taken effect when it left the hash stage.
    function void narrow(bit is_map, int index, Request r, int count);
      Change list[$];
      relevant_changes(is_map, index, list);
      foreach (list[k]) begin
        if (k < count && list[k].hi > r.h_hi - 1)
          list[k].hi = r.h_hi - 1;
        if (k >= count && list[k].lo < r.h_lo)
          list[k].lo = r.h_lo;
        if (list[k].lo > list[k].hi)
          fail($sformatf("%s seen old and new out of order around cycle %0d",
                         is_map ? $sformatf("map entry %0d", index) : "mode", r.h_hi));
      end
    endfunction

    function void register_written(logic [11:0] addr, logic [31:0] data, longint lo, longint hi);
      Change c;
      case (addr)
        REG_CTRL: begin
          if (data[1] != mode_written) begin
            c = new;
            c.is_map = 0;
            c.value = {31'b0, data[1]};
            c.lo = lo;
            c.hi = hi;
            changes.push_back(c);
            add_trigger(1, 4'b0, lo, hi + 1);
            mode_written = data[1];
          end
          granule = data[3:2];
          parity_flip = data[4];
        end
        REG_ALLOC_MASK: alloc_mask = data[15:0];
        REG_UNIQUE_MASK: unique_mask = data[15:0];
        REG_CLUSTER_SLICES: cluster_slices = data;
        REG_THRESHOLD, REG_THRESHOLD + 4, REG_THRESHOLD + 8, REG_THRESHOLD + 12:
          threshold[(addr - REG_THRESHOLD) / 4] = data[10:0];
        REG_SEC_COUNT: begin sec_min = 0; sec_max = 0; clear_counts(1); end
        REG_DED_COUNT: begin ded_min = 0; ded_max = 0; clear_counts(2); end
        REG_MAP_ERRORS: begin map_errors_min = 0; map_errors_max = 0; end
        REG_DIAG_SEL: diag_sel = data[11:0];
        REG_DIAG_WDATA0: diag_wdata[31:0] = data;
        REG_DIAG_WDATA1: diag_wdata[63:32] = {7'b0, data[24:0]};
        REG_DIAG_FLIP0: diag_flip[31:0] = data;
        REG_DIAG_FLIP1: diag_flip[63:32] = data;
        REG_DIAG_CMD: diagnostic(data, hi);
        default:
          if (addr >= REG_MAP) begin
            c = new;
            c.is_map = 1;
            c.index = (addr - REG_MAP) / 4;
            c.value = map_stored(data, parity_flip);
            c.lo = lo;
            c.hi = hi;
            changes.push_back(c);
          end
      endcase
    endfunction

    function void diagnostic(logic [31:0] command, longint when);
      int bank;
      int id;
      SetModel s;
      bank = diag_sel[11:8];
      if (bank >= banks)
        return;
      id = bank * 256 + diag_sel[7:0];
      s = sets[id];
      if (command == 1) begin
        diag_rdata = s.hyps[0].word;
        diag_rdata_known = 1;
        foreach (s.hyps[i])
          if (!s.hyps[i].known || s.hyps[i].word != diag_rdata)
            diag_rdata_known = 0;
      end else if (command == 2) begin
        foreach (s.hyps[i]) begin
          s.hyps[i].word = encode(diag_wdata[56:0]) ^ diag_flip;
          s.hyps[i].known = 1;
        end
        dedupe(s);
      end
    endfunction

    function logic [31:0] map_word(int index);
      logic [31:0] value;
      value = map[index];
      foreach (changes[k])
        if (changes[k].is_map && changes[k].index == index)
          value = changes[k].value;
      return value;
    endfunction

    // REQUEST PROCESSING
    function longint head_key(int port, output bit decided);
      Request r;
      decided = (port == 0) ? decided0.size() > 0 : decided1.size() > 0;
      if (port == 0 && pending0.size() == 0) return NEVER;
      if (port == 1 && pending1.size() == 0) return NEVER;
      r = (port == 0) ? pending0[0] : pending1[0];
      return decided ? r.h_hi : r.h_lo;
    endfunction

    // Every request granted up to the watermark has been processed.
    function longint watermark();
      longint w;
      bit decided;
      w = now - 1;
      for (int p = 0; p < 2; p++) begin
        Request r;
        if (p == 0 && pending0.size() == 0) continue;
        if (p == 1 && pending1.size() == 0) continue;
        r = (p == 0) ? pending0[0] : pending1[0];
        if (r.h_lo - 1 < w)
          w = r.h_lo - 1;
      end
      return w;
    endfunction

    function void step();
      forever begin
        longint k0;
        longint k1;
        bit d0;
        bit d1;
        int port;
        Request r;
        Decision d;
        k0 = head_key(0, d0);
        k1 = head_key(1, d1);
        if (k0 == NEVER && k1 == NEVER)
          break;
        if (k0 < k1 || (k0 == k1 && d0))
          port = 0;
        else
          port = 1;
        if (port == 0 ? !d0 : !d1)
          break;
        if (port == 0) begin
          r = pending0.pop_front();
          d = decided0.pop_front();
        end else begin
          r = pending1.pop_front();
          d = decided1.pop_front();
        end
        process(r, d);
      end
      match_recalls();
      finish_walks();
    endfunction

    function logic [3:0] late_owners_may(Request r, logic [45:0] line, int id);
      Request others[$];
      others = pending0;
      foreach (pending1[i])
        others.push_back(pending1[i]);
      foreach (others[i]) begin
        Request o;
        o = others[i];
        if (o == r || o.h_lo > r.h_hi + 3 || (o.h_hi != NEVER && o.h_hi <= r.h_lo))
          continue;
        if (set_id(o.addr[51:6]) == id && o.addr[51:6] != line && alloc_mask[o.opcode])
          return 4'hf;
      end
      if (walks.size() > 0)
        return 4'hf;
      return 4'h0;
    endfunction

    function void process(Request r, Decision d);
      logic [45:0] line;
      int          id;
      int          index;
      SetModel     s;
      route_t      options[$];
      route_t      fitting[$];
      Hyp          next[$];
      bit          option_used[$];
      logic [3:0]  late_may;
      int          base_forward;
      bit          close;
      bit          any_snoop;

      decisions_checked++;
      any_snoop = 0;
      if (d.addr != r.addr || d.core != r.core || d.opcode != r.opcode) begin
        fail($sformatf("port %0d decision out of order or lost: expected addr 0x%h core %0d opcode %0d, seen addr 0x%h core %0d opcode %0d",
                       r.port, r.addr, r.core, r.opcode, d.addr, d.core, d.opcode));
        return;
      end

      if (r.exact && last_processed != null && last_processed.exact && last_processed.port != r.port &&
          last_processed.h_hi == r.h_hi && bank_of(last_processed.addr[51:6], banks) == bank_of(r.addr[51:6], banks)) begin
        fail($sformatf("both ports left the hash stage for bank %0d in one cycle (0x%h, 0x%h)",
                       bank_of(r.addr[51:6], banks), last_processed.addr, r.addr));
        if (set_id(last_processed.addr[51:6]) == set_id(r.addr[51:6]))
          sets[set_id(r.addr[51:6])].unjudged = 1;
      end
      last_processed = r;
      if (log_grants)
        granted_log.push_back(r);
      fold_changes((watermark() + 1 < r.h_lo) ? watermark() + 1 : r.h_lo);
      line = r.addr[51:6];
      id = set_id(line);
      s = sets[id];

      // routing candidates
      begin
        bit mode_options [$];
        int mode_tags [$];
        logic [31:0] entry_options [$];
        int entry_tags [$];
        Change list[$];
        index = map_index(r.addr, granule);
        mode_options.push_back(mode);
        mode_tags.push_back(0);
        relevant_changes(0, 0, list);
        if (list.size() > 0 && list[0].hi < r.h_lo) begin
          mode_options.delete();
          mode_tags.delete();
        end
        foreach (list[k])
          if (list[k].lo < r.h_hi && (k + 1 == list.size() || list[k + 1].hi >= r.h_lo)) begin
            mode_options.push_back(list[k].value[0]);
            mode_tags.push_back(k + 1);
          end
        entry_options.push_back(map[index]);
        entry_tags.push_back(0);
        list.delete();
        relevant_changes(1, index, list);
        if (list.size() > 0 && list[0].hi < r.h_lo) begin
          entry_options.delete();
          entry_tags.delete();
        end
        foreach (list[k])
          if (list[k].lo < r.h_hi && (k + 1 == list.size() || list[k + 1].hi >= r.h_lo)) begin
            entry_options.push_back(list[k].value);
            entry_tags.push_back(k + 1);
          end
        if (entry_options.size() == 0 || mode_options.size() == 0) begin
          fail($sformatf("no configuration fits request 0x%h granted in cycles %0d to %0d", r.addr, r.h_lo, r.h_hi));
          if (mode_options.size() == 0) begin
            mode_options.push_back(mode);
            mode_tags.push_back(0);
          end
          if (entry_options.size() == 0) begin
            entry_options.push_back(map[index]);
            entry_tags.push_back(0);
          end
        end
        foreach (mode_options[m])
          foreach (entry_options[e]) begin
            logic [3:0] fallback;
            route_t option;
            if (!mode_options[m] && !map_known[index] && entry_tags[e] == 0)
              fail($sformatf("request 0x%h reads map entry %0d, which the bench never wrote", r.addr, index));
            for (int variant = 0; variant < 2; variant++) begin
              fallback = variant ? r.can_over : ~r.can_under;
              option = route_request(line, r.core, r.opcode, mode_options[m], entry_options[e],
                                     fallback, alloc_mask, cluster_slices);
              option.mode_choice = mode_tags[m];
              option.map_choice = entry_tags[e];
              options.push_back(option);
            end
          end
      end

      foreach (options[i])
        if (options[i].slice == d.slice && options[i].chgrp == d.chgrp)
          fitting.push_back(options[i]);
      if (fitting.size() == 0) begin
        fail($sformatf("port %0d addr 0x%h core %0d opcode %0d: slice %0d chgrp %0d, expected slice %0d chgrp %0d",
                       r.port, r.addr, r.core, r.opcode, d.slice, d.chgrp, options[0].slice, options[0].chgrp));
        fitting.push_back(options[0]);
        any_snoop = 1;
      end
      foreach (fitting[i])
        option_used.push_back(0);

      // Forwarding from the last request on the set, p: certain within two cycles, and ruled
      // out beyond them, both only when the two grants are known.
      if (!r.exact || !s.last_op_exact)
        base_forward = (r.h_lo - s.last_op > 2) ? FWD_NO : FWD_MAYBE;
      else
        base_forward = (r.t_hash - s.last_op <= 2) ? FWD_YES : FWD_NO;
      close = r.exact && s.last_op_exact && r.t_hash - s.last_op <= 3;

      // shadow lookup and update in every possible state of the set
      if (s.unjudged)
        any_snoop = 1;
      late_may = late_owners_may(r, line, id);
      foreach (s.hyps[i]) begin
        int last_walk;
        last_walk = s.hyps[i].walks_done;
        foreach (walks[k])
          if (walk_base + k >= s.hyps[i].walks_done && walks[k].t_earliest <= r.t_hash + 3)
            last_walk = walk_base + k + 1;
        for (int count = s.hyps[i].walks_done; count <= last_walk; count++) begin
          Hyp variants[$];
          int forward;
          int walker_forward;

          // A walker read between p and this request: with the two grants at most three
          // cycles apart it is forwarded from p, and this request from it.
          forward = base_forward;
          walker_forward = FWD_NO;
          if (count > s.hyps[i].walks_done) begin
            walker_forward = close ? FWD_YES : walker_after(s, s.hyps[i].walks_done);
            if (close)
              forward = FWD_YES;
            else if (forward == FWD_NO)
              forward = FWD_MAYBE;
          end
          variants = walk_variants(s.hyps[i], id, s, count, walker_forward);
          foreach (variants[v]) begin
            Hyp prior;
            logic [56:0] data;
            entry_t e;
            int error;
            prior = variants[v];
            if (!walker_recalls_fit(prior, s, s.hyps[i].recalls.size()))
              continue;
            data = decode(prior.word, error);
            e = entry_t'(data);
            foreach (fitting[j]) begin
              logic [3:0] must;
              logic [3:0] may;
              bit hit;
              Hyp after[$];
              hit = error != 2 && e.state != 0 && e.tag == line[45:8];
              must = '0;
              may = '0;
              if (error == 2 || e.lost)
                must = 4'hf;
              else if (hit)
                must = e.owners;
              if (fitting[j].diverted)
                must[fitting[j].home] = 1'b1;
              foreach (prior.recalls[k])
                if (prior.recalls[k].line == line) begin
                  if (k >= s.seen.size() || s.seen[k].t_accept >= r.h_hi + 7)
                    must |= prior.recalls[k].owners;
                  else if (s.seen[k].t_accept >= r.h_lo)
                    may |= prior.recalls[k].owners;
                end
              after = apply_request(prior, e, error, hit, r, fitting[j], id, s);
              foreach (after[a]) begin
                logic [3:0] late;
                logic [56:0] later_data;
                entry_t later;
                int later_error;
                later_data = decode(after[a].word, later_error);
                later = entry_t'(later_data);
                late = (later.state != 0 && later.tag == line[45:8]) ? (later.owners & late_may) : 4'h0;
                if (!any_snoop && ((d.snoop & must) != must || (d.snoop & ~(must | may | late)) != 0))
                  continue;
                after[a].count(error, forward);
                next.push_back(after[a]);
                option_used[j] = 1;
              end
            end
          end
        end
      end

      if (next.size() == 0 && s.unjudged)
        next.push_back(s.hyps[0].copy());
      if (next.size() == 0) begin
        logic [56:0] data;
        entry_t e;
        int error;
        s.unjudged = 1;
        data = decode(s.hyps[0].word, error);
        e = entry_t'(data);
        fail($sformatf("port %0d addr 0x%h core %0d opcode %0d: snoop %b, set %0d of bank %0d holds %0s tag 0x%h owners %b lost %0d%s",
                       r.port, r.addr, r.core, r.opcode, d.snoop, id % 256, id / 256,
                       e.state == 0 ? "an invalid entry," : "a valid entry,", e.tag, e.owners, e.lost,
                       fitting[0].diverted ? $sformatf(", diverted from home %0d", fitting[0].home) : ""));
        foreach (s.hyps[i]) begin
          Hyp h;
          h = s.hyps[i].copy();
          data = decode(h.word, error);
          e = entry_t'(data);
          begin
            Hyp after[$];
            after = apply_request(h, e, error, error != 2 && e.state != 0 && e.tag == line[45:8], r, fitting[0], id, s);
            foreach (after[a])
              next.push_back(after[a]);
          end
        end
        option_used[0] = 1;
        if (next.size() == 0)
          next.push_back(s.hyps[0].copy());
      end

      s.hyps = next;
      dedupe(s);
      if (s.hyps.size() > 48) begin
        fail($sformatf("set %0d of bank %0d has %0d possible states", id % 256, id / 256, s.hyps.size()));
        while (s.hyps.size() > 48)
          void'(s.hyps.pop_back());
      end

      settle_counts(s);
      s.last_op = r.t_hash;
      s.last_op_lo = r.h_lo;
      s.last_op_exact = r.exact;

      // map errors and change windows
      begin
        bit all_error;
        bit any_error;
        bit any_error_may;
        int mode_choice;
        int map_choice;
        bit updates;
        all_error = 1; any_error = 0; any_error_may = 0;
        mode_choice = -2; map_choice = -2;
        updates = 0;
        foreach (fitting[j]) begin
          if (!option_used[j])
            continue;
          if (fitting[j].map_error) any_error = 1; else all_error = 0;
          if (fitting[j].map_error_may) any_error_may = 1;
          if (fitting[j].update) updates = 1;
          if (mode_choice == -2) mode_choice = fitting[j].mode_choice;
          else if (mode_choice != fitting[j].mode_choice) mode_choice = -1;
          if (map_choice == -2) map_choice = fitting[j].map_choice;
          else if (map_choice != fitting[j].map_choice) map_choice = -1;
        end
        if (any_error || any_error_may) map_errors_max++;
        if (any_error && all_error) map_errors_min++;
        if (mode_choice >= 0) narrow(0, 0, r, mode_choice);
        if (map_choice >= 0) narrow(1, index, r, map_choice);
        if (mode_choice == -1 || map_choice == -1) ambiguous_routes++;
        if (updates) updates_seen++;
      end
    endfunction

    function Hyp apply_one(Hyp prior, entry_t updated, bit keep_word);
      Hyp h;
      h = prior.copy();
      if (!keep_word) begin
        h.word = encode(57'(updated));
        h.known = 1;
      end
      return h;
    endfunction

    function hyp_queue_t apply_request(Hyp prior, entry_t e, int error, bit hit, Request r,
                                       route_t option, int id, SetModel s);
      hyp_queue_t result;
      logic [3:0] cluster_bit;
      bit unique_op;
      entry_t updated;

      if (!option.update) begin
        result.push_back(prior.copy());
        return result;
      end
      cluster_bit = 4'(1 << r.core[4:3]);
      unique_op = unique_mask[r.opcode];
      updated = '0;
      updated.tag = r.addr[51:14];
      updated.owners = cluster_bit;
      updated.state = unique_op ? 2'd2 : 2'd1;
      updated.fb = option.fb;
      updated.lost = e.lost;

      if (error == 2) begin
        updated.lost = 1'b1;
        result.push_back(apply_one(prior, updated, 0));
        return result;
      end

      if (hit) begin
        updated = e;
        updated.spare = '0;
        updated.owners = unique_op ? cluster_bit : (e.owners | cluster_bit);
        updated.state = ($countones(updated.owners) == 1 && unique_op) ? 2'd2 : 2'd1;
        if (option.diverted)
          updated.fb = option.fb;
        result.push_back(apply_one(prior, updated, updated == e));
        return result;
      end

      if (e.state != 0) begin
        Hyp h;
        recall_t displaced;
        displaced.line = {e.tag, line_set(id)};
        displaced.owners = e.owners;
        displaced.cause = 2'd2;
        h = apply_one(prior, updated, 0);
        if (push_recall(h, s, displaced, r.h_lo))
          result.push_back(h);
        return result;
      end

      result.push_back(apply_one(prior, updated, 0));
      return result;
    endfunction

    function logic [7:0] line_set(int id);
      return 8'(id % 256);
    endfunction

    // States with one content are merged, and their count ranges joined.
    function void dedupe(SetModel s);
      Hyp kept[$];
      foreach (s.hyps[i]) begin
        bit found;
        found = 0;
        foreach (kept[k])
          if (kept[k].same(s.hyps[i])) begin
            kept[k].join_counts(s.hyps[i]);
            found = 1;
            break;
          end
        if (!found)
          kept.push_back(s.hyps[i]);
      end
      s.hyps = kept;
      settle_counts(s);
    endfunction

    // RECALLS
    function void recall_seen(SeenRecall seen);
      SetModel s;
      seen.set_id = set_id(seen.line);
      s = sets[seen.set_id];
      seen.index = s.seen.size();
      s.seen.push_back(seen);
      unmatched.push_back(seen);
      recalls_seen++;
      if (seen.cause == 2)
        displacements_seen++;
      else
        walk_recalls_seen++;
    endfunction

    function void match_recalls();
      longint w;
      w = watermark();
      while (unmatched.size() > 0 && unmatched[0].t_seen <= w) begin
        SeenRecall seen;
        SetModel s;
        Hyp kept[$];
        seen = unmatched.pop_front();
        s = sets[seen.set_id];
        foreach (s.hyps[i]) begin
          Hyp h;
          h = s.hyps[i];
          if (seen.index < h.recalls.size()) begin
            if (h.recalls[seen.index].line == seen.line && h.recalls[seen.index].owners == seen.owners &&
                h.recalls[seen.index].cause == seen.cause)
              kept.push_back(h);
          end else if (seen.index == h.recalls.size()) begin
            int last;
            bit found;

            last = h.walks_done;
            foreach (walks[k])
              if (walks[k].t_earliest <= seen.t_seen)
                last = walk_base + k + 1;
            found = 0;
            for (int count = h.walks_done + 1; count <= last && !found; count++) begin
              Hyp variants[$];
              variants = walk_variants(h, seen.set_id, s, count, walker_after(s, h.walks_done));
              if (variants.size() == 0)
                break;
              foreach (variants[v])
                if (variants[v].recalls.size() > seen.index && walker_recalls_fit(variants[v], s, seen.index)) begin
                  kept.push_back(variants[v]);
                  found = 1;
                end
              if (found)
                for (int k = 0; k < count - walk_base; k++)
                  walks[k].started = 1;
            end
          end
        end
        if (kept.size() == 0 && s.unjudged)
          continue;
        if (kept.size() == 0) begin
          fail($sformatf("recall of line 0x%h owners %b cause %0d was not expected (set %0d of bank %0d)",
                         seen.line, seen.owners, seen.cause, seen.set_id % 256, seen.set_id / 256));
          s.unjudged = 1;
          continue;
        end
        begin
          longint producer;
          producer = kept[0].producers[seen.index];
          foreach (kept[i])
            if (kept[i].producers[seen.index] != producer)
              producer = -1;
          recall_order_check(seen, producer);
        end
        s.hyps = kept;
        dedupe(s);
      end
    endfunction

    function void finish_walks();
      longint w;
      w = watermark();
      while (walks.size() > 0 && walks[0].end_by >= 0 && walks[0].end_by + 3 <= w && unmatched.size() == 0) begin
        foreach (sets[id]) begin
          SetModel s;
          Hyp kept[$];
          s = sets[id];
          // A state in which the walker has not yet read the set has it read after the last
          // request, p, which cannot be when p came after the walk had ended.
          foreach (s.hyps[i]) begin
            Hyp h;
            h = s.hyps[i];
            if (h.walks_done <= walk_base) begin
              Hyp variants[$];
              if (s.last_op_lo >= walks[0].end_by && !s.unjudged)
                continue;
              variants = walk_variants(h, id, s, walk_base + 1, walker_after(s, h.walks_done));
              foreach (variants[v])
                kept.push_back(variants[v]);
            end else
              kept.push_back(h);
          end
          if (kept.size() == 0) begin
            fail($sformatf("walk end leaves no consistent state for set %0d of bank %0d", id % 256, id / 256));
            continue;
          end
          s.hyps = kept;
          dedupe(s);
        end
        void'(walks.pop_front());
        walk_base++;
      end
    endfunction

    // Called when every request has been decided and the recall port has been idle: every
    // recall that some state still expects must have been seen by now.
    function void drain();
      match_recalls();
      finish_walks();
      if (unmatched.size() != 0)
        return;
      foreach (sets[id]) begin
        SetModel s;
        Hyp kept[$];
        s = sets[id];
        if (s.seen.size() == 0 && s.hyps.size() == 1 && s.hyps[0].recalls.size() == 0)
          continue;
        foreach (s.hyps[i])
          if (s.hyps[i].recalls.size() == s.seen.size() || s.unjudged)
            kept.push_back(s.hyps[i]);
        if (kept.size() == 0) begin
          recall_t r;
          r = s.hyps[0].recalls[s.hyps[0].recalls.size() - 1];
          fail($sformatf("recall of line 0x%h owners %b cause %0d never appeared (set %0d of bank %0d)",
                         r.line, r.owners, r.cause, id % 256, id / 256));
          kept.push_back(s.hyps[0]);
        end
        foreach (kept[i]) begin
          kept[i].recalls.delete();
          kept[i].producers.delete();
        end
        s.seen.delete();
        s.hyps = kept;
        dedupe(s);
      end
    endfunction

    // LOOKUPS FOR TESTS
    function bit entry_of(logic [45:0] line, output entry_t e);
      SetModel s;
      logic [56:0] data;
      int error;
      s = sets[set_id(line)];
      data = decode(s.hyps[0].word, error);
      e = entry_t'(data);
      return s.hyps.size() == 1;
    endfunction

    function void valid_lines(ref logic [45:0] lines[$], input int limit);
      foreach (sets[id]) begin
        logic [56:0] data;
        entry_t e;
        int error;
        if (sets[id].hyps.size() != 1)
          continue;
        data = decode(sets[id].hyps[0].word, error);
        e = entry_t'(data);
        if (e.state != 0 && error == 0)
          lines.push_back({e.tag, 8'(id % 256)});
        if (lines.size() >= limit)
          return;
      end
    endfunction

    function int tracked_count();
      int count;
      count = 0;
      foreach (sets[id]) begin
        logic [56:0] data;
        entry_t e;
        int error;
        data = decode(sets[id].hyps[0].word, error);
        e = entry_t'(data);
        if (e.state != 0)
          count++;
      end
      return count;
    endfunction
  endclass

endpackage
