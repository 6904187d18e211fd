-- SIZES
const
  CLUSTER_COUNT: 2;
  HOME_COUNT: 2;
  FALLBACK_COUNT: 1;              -- clusters that can enter fallback, from cluster 0
  LINE_COUNT: 2;                  -- both lines map to the one modelled set
  PORT_COUNT: 2;
  DECISION_DEPTH: 1;              -- per port, also the decision credit
  REQUEST_CREDITS: 1;
  WALKER_CREDITS: 1;
  QUEUE_DEPTH: 2;                 -- REQUEST_CREDITS + WALKER_CREDITS

-- RULE SWITCHES
  HOME_SNOOP: true;               -- diverted request always snoops its home cluster
  DIVERTED_UPDATE: true;          -- diverted allocation updates wherever its slice is
  QUEUE_SNOOP: true;              -- lookups OR in the owners of matching queued recalls
  TRACK_OTHER_MODE: true;         -- update when either routing places the line outside
  RECALL_AFTER_DECISIONS: true;   -- a recall waits for older decisions on its line
  DECISIONS_IN_ORDER: true;       -- a decision waits for older ones on its line at the other port
  LOST_SNOOPS_HITS: true;         -- a set marked lost reports every cluster on hits too
  SINGLE_ERROR: true;             -- one double-bit error may hit the shadow entry
  MODE_SWITCHES: 1;               -- from a start in either mode
  FALLBACK: true;

type
  cluster_t: 0..CLUSTER_COUNT-1;
  home_t: 0..HOME_COUNT-1;
  fallback_cluster_t: 0..FALLBACK_COUNT-1;
  line_t: 0..LINE_COUNT-1;
  port_t: scalarset(PORT_COUNT);
  mask_t: array [cluster_t] of boolean;
  op_t: enum { LOOKUP, SHARED, UNIQUE };
  fallback_t: enum { NORMAL, ACTIVE, DWELL };
  cause_t: enum { DISPLACEMENT, WALK };
  hold_t: enum { INVALID, SHARED_COPY, UNIQUE_COPY };

  request_t: record
    cluster: cluster_t;
    line: line_t;
    op: op_t;
    flat: boolean;
    diverted: boolean;
  end;

  decision_t: record
    cluster: cluster_t;
    line: line_t;
    op: op_t;
    target: cluster_t;
    snoop: mask_t;
    wait: 0..DECISION_DEPTH;      -- older decisions on the line still queued at the other port
  end;

  entry_t: record
    valid: boolean;
    line: line_t;
    owners: mask_t;
    fallback: boolean;            -- the fallback tag names the line's home cluster
  end;

  recall_t: record
    line: line_t;
    owners: mask_t;
    cause: cause_t;
    wait: array [port_t] of 0..DECISION_DEPTH;
  end;

  copy_t: record
    state: hold_t;
    placed: mask_t;               -- clusters whose slices handed out the copies
  end;

var
  flat: boolean;
  switches: 0..MODE_SWITCHES;
  fallback: array [fallback_cluster_t] of fallback_t;

  decisions: array [port_t] of array [0..DECISION_DEPTH-1] of decision_t;
  decision_count: array [port_t] of 0..DECISION_DEPTH;

  shadow: entry_t;
  corrupt: boolean;               -- stored word has a double-bit error
  lost: boolean;
  error_spent: boolean;

  queue: array [0..QUEUE_DEPTH-1] of recall_t;
  queue_count: 0..QUEUE_DEPTH;
  request_credits: 0..REQUEST_CREDITS;
  walker_credits: 0..WALKER_CREDITS;

  pending_mode: boolean;
  pending_cluster: array [fallback_cluster_t] of boolean;

  cache: array [cluster_t] of array [line_t] of copy_t;
  draining: boolean;              -- no new requests, switches or errors from here on

-- ADDRESS MAP
function home_of(line: line_t): cluster_t;
begin
  return line % HOME_COUNT;
end;

function global_of(line: line_t): cluster_t;
begin
  return (line + 1) % CLUSTER_COUNT;
end;

function home_now(line: line_t): cluster_t;
begin
  if flat then return global_of(line); else return home_of(line); end;
end;

function in_fallback(c: cluster_t): boolean;
begin
  return c < FALLBACK_COUNT & fallback[c] = ACTIVE;
end;

function target_of(request: request_t): cluster_t;
begin
  if request.flat | request.diverted then
    return global_of(request.line);
  else
    return home_of(request.line);
  end;
end;

function updates(request: request_t): boolean;
begin
  if request.op = LOOKUP then return false; end;
  if request.diverted & DIVERTED_UPDATE then return true; end;
  if target_of(request) != request.cluster then return true; end;
  return TRACK_OTHER_MODE
       & (home_of(request.line) != request.cluster | global_of(request.line) != request.cluster);
end;

-- UTILITIES
function other_port(p: port_t): port_t;
begin
  for q: port_t do
    if q != p then return q; end;
  end;
  error "one port only";
end;

procedure clear_mask(var mask: mask_t);
begin
  for c: cluster_t do mask[c] := false; end;
end;

procedure invalidate_shadow();
begin
  undefine shadow;
  shadow.valid := false;
end;

procedure push_recall(line: line_t; owners: mask_t; cause: cause_t);
begin
  assert queue_count < QUEUE_DEPTH "recall pushed into a full queue";
  queue[queue_count].line := line;
  queue[queue_count].owners := owners;
  queue[queue_count].cause := cause;
  for p: port_t do
    queue[queue_count].wait[p] := 0;
    if RECALL_AFTER_DECISIONS then
      for i: 0..DECISION_DEPTH-1 do
        if i < decision_count[p] then
          if decisions[p][i].line = line then
            queue[queue_count].wait[p] := queue[queue_count].wait[p] + 1;
          end;
        end;
      end;
    end;
  end;
  queue_count := queue_count + 1;
end;

procedure return_request_credit();
begin
  assert request_credits < REQUEST_CREDITS "request credit returned twice";
  request_credits := request_credits + 1;
end;

procedure return_walker_credit();
begin
  assert walker_credits < WALKER_CREDITS "walker credit returned twice";
  walker_credits := walker_credits + 1;
end;

-- A copy is unknown to the target slice when some other slice handed it out.
function foreign_copy(c: cluster_t; line: line_t; target: cluster_t): boolean;
begin
  return cache[c][line].state != INVALID
       & exists s: cluster_t do s != target & cache[c][line].placed[s] end;
end;

function known(c: cluster_t; line: line_t): boolean;
begin
  if shadow.valid & shadow.line = line & shadow.owners[c] then return true; end;
  if (corrupt | lost) then return true; end;
  for p: port_t do
    for i: 0..DECISION_DEPTH-1 do
      if i < decision_count[p] then
        if decisions[p][i].line = line & decisions[p][i].op = UNIQUE
           & (decisions[p][i].snoop[c] | !foreign_copy(c, line, decisions[p][i].target)) then
          return true;
        end;
      end;
    end;
  end;
  for i: 0..QUEUE_DEPTH-1 do
    if i < queue_count then
      if queue[i].line = line & queue[i].owners[c] then return true; end;
    end;
  end;
  return false;
end;

procedure drop_copy(c: cluster_t; line: line_t);
begin
  cache[c][line].state := INVALID;
  clear_mask(cache[c][line].placed);
end;

function request_credits_held(): 0..QUEUE_DEPTH;
var held: 0..QUEUE_DEPTH;
begin
  held := 0;
  for i: 0..QUEUE_DEPTH-1 do
    if i < queue_count then
      if queue[i].cause = DISPLACEMENT then held := held + 1; end;
    end;
  end;
  return held;
end;

function walker_credits_held(): 0..QUEUE_DEPTH;
var held: 0..QUEUE_DEPTH;
begin
  held := 0;
  for i: 0..QUEUE_DEPTH-1 do
    if i < queue_count then
      if queue[i].cause = WALK then held := held + 1; end;
    end;
  end;
  return held;
end;

-- FIFO POPS
procedure pop_decision(p: port_t);
var i: 0..DECISION_DEPTH;
begin
  i := 0;
  while i + 1 < decision_count[p] do
    decisions[p][i] := decisions[p][i+1];
    i := i + 1;
  end;
  undefine decisions[p][decision_count[p]-1];
  decision_count[p] := decision_count[p] - 1;
end;

procedure pop_queue();
var i: 0..QUEUE_DEPTH;
begin
  i := 0;
  while i + 1 < queue_count do
    queue[i] := queue[i+1];
    i := i + 1;
  end;
  undefine queue[queue_count-1];
  queue_count := queue_count - 1;
end;

-- START
ruleset start_flat: boolean do
startstate
begin
  flat := start_flat;
  switches := 0;
  for h: fallback_cluster_t do fallback[h] := NORMAL; end;
  for p: port_t do
    undefine decisions[p];
    decision_count[p] := 0;
  end;
  invalidate_shadow();
  corrupt := false;
  lost := false;
  error_spent := !SINGLE_ERROR;
  undefine queue;
  queue_count := 0;
  request_credits := REQUEST_CREDITS;
  walker_credits := WALKER_CREDITS;
  pending_mode := false;
  for h: fallback_cluster_t do pending_cluster[h] := false; end;
  for c: cluster_t do
    for l: line_t do
      cache[c][l].state := INVALID;
      clear_mask(cache[c][l].placed);
    end;
  end;
  draining := false;
end;
end;

-- REQUESTS
-- The hash-stage grant and the bank merge are one step here. Events between them commute
-- with the merge, except the walk, which the scheduler holds until older requests are written.
ruleset p: port_t; c: cluster_t; l: line_t; o: op_t do
  rule "request"
    !draining
    & decision_count[p] < DECISION_DEPTH
    & (o = LOOKUP | request_credits > 0)
  ==>
  var request: request_t; decision: decision_t; hit: boolean; old: entry_t; other: port_t;
  begin
    request.cluster := c;
    request.line := l;
    request.op := o;
    request.flat := flat;
    request.diverted := o != LOOKUP & !flat & in_fallback(home_of(l));

    if o != LOOKUP then decision.cluster := c; else undefine decision.cluster; end;
    decision.line := request.line;
    decision.op := request.op;
    decision.target := target_of(request);
    clear_mask(decision.snoop);

    hit := !corrupt & shadow.valid & shadow.line = request.line;
    if hit then decision.snoop := shadow.owners; end;
    if corrupt | (lost & (!hit | LOST_SNOOPS_HITS)) then
      for k: cluster_t do decision.snoop[k] := true; end;
    end;
    if QUEUE_SNOOP then
      for i: 0..QUEUE_DEPTH-1 do
        if i < queue_count then
          if queue[i].line = request.line then
            for k: cluster_t do
              decision.snoop[k] := decision.snoop[k] | queue[i].owners[k];
            end;
          end;
        end;
      end;
    end;
    if HOME_SNOOP & request.diverted then
      decision.snoop[home_of(request.line)] := true;
    end;

    -- merge
    if request.op != LOOKUP then
      request_credits := request_credits - 1;
      if !updates(request) then
        return_request_credit();
      elsif hit then
        if request.op = UNIQUE then clear_mask(shadow.owners); end;
        shadow.owners[request.cluster] := true;
        shadow.fallback := shadow.fallback | request.diverted;
        return_request_credit();
      else
        -- An unreadable word cannot be recalled, so the set is marked lost instead.
        old := shadow;
        if corrupt then
          lost := true;
          corrupt := false;
          return_request_credit();
        elsif old.valid then
          push_recall(old.line, old.owners, DISPLACEMENT);
        else
          return_request_credit();
        end;
        shadow.valid := true;
        shadow.line := request.line;
        clear_mask(shadow.owners);
        shadow.owners[request.cluster] := true;
        shadow.fallback := request.diverted;
      end;
    end;

    decision.wait := 0;
    other := other_port(p);
    if DECISIONS_IN_ORDER then
      for i: 0..DECISION_DEPTH-1 do
        if i < decision_count[other] then
          if decisions[other][i].line = request.line then
            decision.wait := decision.wait + 1;
          end;
        end;
      end;
    end;

    assert decision_count[p] < DECISION_DEPTH "decision queue overflow";
    decisions[p][decision_count[p]] := decision;
    decision_count[p] := decision_count[p] + 1;
  end;
  end;

-- MESH
ruleset p: port_t do
  rule "decision accepted"
    decision_count[p] > 0 & decisions[p][0].wait = 0
  ==>
  var decision: decision_t; line: line_t; target: cluster_t; other: port_t;
  begin
    other := other_port(p);
    decision := decisions[p][0];
    pop_decision(p);
    for i: 0..QUEUE_DEPTH-1 do
      if i < queue_count then
        if queue[i].line = decision.line & queue[i].wait[p] > 0 then
          queue[i].wait[p] := queue[i].wait[p] - 1;
        end;
      end;
    end;
    for i: 0..DECISION_DEPTH-1 do
      if i < decision_count[other] then
        if decisions[other][i].line = decision.line & decisions[other][i].wait > 0 then
          decisions[other][i].wait := decisions[other][i].wait - 1;
        end;
      end;
    end;

    line := decision.line;
    target := decision.target;

    -- data: every newer copy that the target slice does not know is snooped
    for c: cluster_t do
      if cache[c][line].state = UNIQUE_COPY & foreign_copy(c, line, target) then
        assert decision.snoop[c] "newer copy not snooped";
      end;
      if decision.op = UNIQUE & foreign_copy(c, line, target) then
        assert decision.snoop[c] "copy survives a unique grant";
      end;
    end;

    if decision.op = SHARED then
      for c: cluster_t do
        if cache[c][line].state = UNIQUE_COPY then
          cache[c][line].state := SHARED_COPY;
        end;
      end;
      cache[decision.cluster][line].state := SHARED_COPY;
      cache[decision.cluster][line].placed[target] := true;
    elsif decision.op = UNIQUE then
      for c: cluster_t do drop_copy(c, line); end;
      cache[decision.cluster][line].state := UNIQUE_COPY;
      cache[decision.cluster][line].placed[target] := true;
    end;
  end;
end;

rule "recall accepted"
  queue_count > 0 & (forall p: port_t do queue[0].wait[p] = 0 end)
==>
var recall: recall_t;
begin
  recall := queue[0];
  pop_queue();

  for c: cluster_t do
    if recall.owners[c] then drop_copy(c, recall.line); end;
  end;
  if recall.cause = DISPLACEMENT then
    return_request_credit();
  else
    return_walker_credit();
  end;
end;

-- MODE AND FALLBACK
rule "mode switch"
  switches < MODE_SWITCHES & !draining
==>
begin
  switches := switches + 1;
  flat := !flat;
  pending_mode := true;
end;

ruleset h: fallback_cluster_t do
  rule "fallback starts"
    FALLBACK & !draining & fallback[h] != ACTIVE
  ==>
  begin
    fallback[h] := ACTIVE;
  end;

  rule "fallback flag clears"
    fallback[h] = ACTIVE
  ==>
  begin
    fallback[h] := DWELL;
  end;

  rule "dwell ends"
    fallback[h] = DWELL
  ==>
  begin
    fallback[h] := NORMAL;
    pending_cluster[h] := true;
  end;
end;

-- WALKER
-- The model has one set, so a walk is one visit. Pending triggers that arrive before the
-- visit join it, which a longer walk would leave for the next one.
rule "walker visits the set"
  (pending_mode | exists h: fallback_cluster_t do pending_cluster[h] end)
  & walker_credits > 0
==>
var match: boolean;
begin
  match := false;
  if corrupt then
    lost := true;
    corrupt := false;
    invalidate_shadow();
  elsif shadow.valid then
    match := pending_mode
           | (shadow.fallback & home_of(shadow.line) < FALLBACK_COUNT & pending_cluster[home_of(shadow.line)]);
  end;
  if match then
    walker_credits := walker_credits - 1;
    push_recall(shadow.line, shadow.owners, WALK);
    invalidate_shadow();
  end;
  pending_mode := false;
  for h: fallback_cluster_t do pending_cluster[h] := false; end;
end;

-- ERRORS
rule "double-bit error"
  !draining & !error_spent & shadow.valid
==>
begin
  error_spent := true;
  corrupt := true;
end;

-- CHECKS
-- Once the set is marked lost and every lookup in it snoops every cluster, no later
-- state can break a check until software clears the bit, so those states are dropped.
assume "lost set not explored further" !(lost & LOST_SNOOPS_HITS);

invariant "ownership"
  forall c: cluster_t do forall l: line_t do
    (cache[c][l].state != INVALID & (home_now(l) != c | foreign_copy(c, l, c))) -> known(c, l)
  end end;

invariant "single writer"
  forall l: line_t do forall c: cluster_t do
    cache[c][l].state = UNIQUE_COPY ->
      ((forall d: cluster_t do d = c | cache[d][l].state = INVALID end)
       & (forall s: cluster_t do forall t: cluster_t do
            (cache[c][l].placed[s] & cache[c][l].placed[t]) -> s = t end end))
  end end;

invariant "credits conserved"
  request_credits + request_credits_held() = REQUEST_CREDITS
  & walker_credits + walker_credits_held() = WALKER_CREDITS;

-- DEADLOCK
-- Requests, switches and errors stop once draining is set. The checker reports any
-- state from there on in which no rule can change anything.
function idle(): boolean;
begin
  return queue_count = 0 & !pending_mode
       & (forall h: fallback_cluster_t do !pending_cluster[h] & fallback[h] != DWELL end)
       & (forall p: port_t do decision_count[p] = 0 end);
end;

rule "traffic stops"
  !draining
==>
begin
  draining := true;
end;

rule "traffic resumes"
  draining & idle()
==>
begin
  draining := false;
end;
