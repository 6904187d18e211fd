-- SIZES
const
  PORTS: 2;                       -- ports that present requests
  DIRECT_OFFER: false;            -- one port offers an operation each cycle, no ingress register
  SET_COUNT: 1;
  TAG_COUNT: 1;
  REQUEST_CREDITS: 2;
  WALKER_CREDITS: 2;
  STARVE_LIMIT: 16;
  BLOCKED_SLOTS: 2;               -- refusals that can still follow the forced slot

-- RULE SWITCHES
  FORWARD_WRITE: true;            -- merge forwards from the write stage
  FORWARD_LAST: true;             -- merge forwards from the last written entry
  HELD_PORT_WINS: true;
  FORCED_WALKER_SLOT: true;
  SINGLE_ERROR: false;            -- one double-bit error may hit a stored word
  CREDIT_HOLDS: true;             -- decision credit may hold a port
  FALLBACK_TAGS: true;            -- updates may carry a fallback tag, walks may match on it

type
  port_t: 0..1;
  set_t: 0..SET_COUNT-1;
  tag_t: scalarset(TAG_COUNT);
  kind_t: enum { BUBBLE, LOOKUP, UPDATE, WALK };
  walk_t: enum { ALL_VALID, FALLBACK_TAGGED };

  -- Owner mask and state are left out. Forwarding selects on the set alone, so a missed
  -- update that only changes owners has a twin trace in which it changes the tag.
  entry_t: record
    valid: boolean;
    tag: tag_t;
    tagged: boolean;              -- fallback tag valid
    lost: boolean;
  end;

  word_t: record
    corrupt: boolean;
    entry: entry_t;
  end;

  op_t: record
    kind: kind_t;
    set: set_t;
    tag: tag_t;
    tagged: boolean;
    walk: walk_t;                 -- what a walker read matches
    follows: 1..3;                -- cycles since the last grant on its set, 3 for three or more
  end;

  staged_t: record
    op: op_t;
    word: word_t;
  end;

  written_t: record
    forwards: boolean;            -- a request or walker operation, which later reads may forward from
    reserved: boolean;            -- write slot held, SRAM enabled only when writes is set
    writes: boolean;
    set: set_t;
    entry: entry_t;               -- the set as the operation left it
  end;

var
  ingress: array [port_t] of op_t;
  held: array [port_t] of boolean;
  tie_loser: port_t;

  map_stage: op_t;
  read_stage: op_t;
  decode_stage: staged_t;
  merge_stage: staged_t;
  write_stage: written_t;
  last_written: written_t;

  sram: array [set_t] of word_t;
  reference: array [set_t] of entry_t;  -- each set after every merged operation, in grant order
  grant_age: array [set_t] of 0..3;     -- cycles since the last grant on each set, 3 for three or more

  walking: boolean;
  walk_kind: walk_t;
  walk_set: set_t;
  refused: 0..STARVE_LIMIT+BLOCKED_SLOTS;

  request_credits: 0..REQUEST_CREDITS;
  walker_credits: 0..WALKER_CREDITS;
  request_recalls: 0..REQUEST_CREDITS;
  walker_recalls: 0..WALKER_CREDITS;

  error_spent: boolean;
  draining: boolean;

-- ENTRIES
procedure clear_op(var op: op_t);
begin
  undefine op;
  op.kind := BUBBLE;
end;

procedure clear_written(var written: written_t);
begin
  undefine written;
  written.forwards := false;
  written.reserved := false;
  written.writes := false;
end;

function invalid_entry(lost: boolean): entry_t;
var entry: entry_t;
begin
  undefine entry;
  entry.valid := false;
  entry.lost := lost;
  return entry;
end;

function reserves_write(op: op_t): boolean;
begin
  return op.kind = UPDATE | op.kind = WALK;
end;

function matches(entry: entry_t; walk: walk_t): boolean;
begin
  return entry.valid & (walk = ALL_VALID | entry.tagged);
end;

function updates_in_flight(): 0..4;
var count: 0..4;
begin
  count := 0;
  if map_stage.kind = UPDATE then count := count + 1; end;
  if read_stage.kind = UPDATE then count := count + 1; end;
  if decode_stage.op.kind = UPDATE then count := count + 1; end;
  if merge_stage.op.kind = UPDATE then count := count + 1; end;
  return count;
end;

function walks_in_flight(): 0..4;
var count: 0..4;
begin
  count := 0;
  if map_stage.kind = WALK then count := count + 1; end;
  if read_stage.kind = WALK then count := count + 1; end;
  if decode_stage.op.kind = WALK then count := count + 1; end;
  if merge_stage.op.kind = WALK then count := count + 1; end;
  return count;
end;

function idle(): boolean;
begin
  return ingress[0].kind = BUBBLE & ingress[1].kind = BUBBLE
       & map_stage.kind = BUBBLE & read_stage.kind = BUBBLE
       & decode_stage.op.kind = BUBBLE & merge_stage.op.kind = BUBBLE
       & !write_stage.reserved & !walking
       & request_recalls = 0 & walker_recalls = 0;
end;

-- START
startstate
begin
  for p: port_t do
    clear_op(ingress[p]);
    held[p] := false;
  end;
  tie_loser := 0;
  clear_op(map_stage);
  clear_op(read_stage);
  undefine decode_stage;
  decode_stage.op.kind := BUBBLE;
  undefine merge_stage;
  merge_stage.op.kind := BUBBLE;
  clear_written(write_stage);
  clear_written(last_written);
  for s: set_t do
    sram[s].corrupt := false;
    sram[s].entry := invalid_entry(false);
    reference[s] := invalid_entry(false);
    grant_age[s] := 3;
  end;
  walking := false;
  undefine walk_kind;
  undefine walk_set;
  refused := 0;
  request_credits := REQUEST_CREDITS;
  walker_credits := WALKER_CREDITS;
  request_recalls := 0;
  walker_recalls := 0;
  error_spent := !SINGLE_ERROR;
  draining := false;
end;

-- CLOCK
-- A held request on a lone port is the same as one offered later, so DIRECT_OFFER runs
-- offer any operation each cycle and drop it when it is not granted.
ruleset credit_hold_0: boolean; credit_hold_1: boolean;
        offer_kind: kind_t; offer_set: set_t; offer_tag: tag_t; offer_tagged: boolean do
rule "cycle"
  !((draining | !CREDIT_HOLDS) & (credit_hold_0 | credit_hold_1))
  & (DIRECT_OFFER & !draining | offer_kind = BUBBLE)
  & offer_kind != WALK
  & (offer_kind != BUBBLE | (offer_set = 0 & !offer_tagged))
  & (offer_kind = UPDATE & FALLBACK_TAGS | !offer_tagged)
==>
var
  op: op_t;
  base: entry_t;
  unreadable: boolean;
  forwarded: boolean;
  merged: entry_t;
  next_write: written_t;
  next_last: written_t;
  next_decode: staged_t;
  slot_free: boolean;
  wants: array [port_t] of boolean;
  walker_wants: boolean;
  winner: 0..2;                   -- 2 is the walker
  credit_hold: array [port_t] of boolean;
  mapped: op_t;
begin
  credit_hold[0] := credit_hold_0;
  credit_hold[1] := credit_hold_1;
  mapped := map_stage;
  if DIRECT_OFFER & offer_kind != BUBBLE then
    ingress[0].kind := offer_kind;
    ingress[0].set := offer_set;
    ingress[0].tag := offer_tag;
    if offer_kind = UPDATE then ingress[0].tagged := offer_tagged; end;
  end;

  -- WRITE STAGE
  if write_stage.reserved then
    assert read_stage.kind = BUBBLE "write slot collides with a read";
  end;
  next_last := write_stage;

  -- READ STAGE
  next_decode.op := read_stage;
  if read_stage.kind != BUBBLE then
    next_decode.word := sram[read_stage.set];
  else
    undefine next_decode.word;
  end;

  -- MERGE STAGE
  op := merge_stage.op;
  clear_written(next_write);
  if op.kind != BUBBLE then
    unreadable := false;
    forwarded := true;
    -- Every request and walker operation is a source, also one that does not write. A lookup of
    -- a word that cannot be decoded leaves the set invalid with LOST set and the word in place.
    if FORWARD_WRITE & write_stage.forwards & write_stage.set = op.set then
      base := write_stage.entry;
    elsif FORWARD_LAST & last_written.forwards & last_written.set = op.set then
      base := last_written.entry;
    elsif merge_stage.word.corrupt then
      forwarded := false;
      unreadable := true;
      base := invalid_entry(true);
    else
      forwarded := false;
      base := merge_stage.word.entry;
    end;

    -- The operation forwards exactly when the last grant on its set was one or two cycles
    -- before its own, and then counts no error.
    assert forwarded = (op.follows < 3) "forwarding outside the window of one or two cycles";

    -- A word that cannot be decoded loses its line here, so the reference loses it too.
    if unreadable then
      reference[op.set] := invalid_entry(true);
    end;
    assert base = reference[op.set] "merge does not see the latest update of its set";

    merged := base;
    if op.kind = UPDATE then
      if base.valid & base.tag = op.tag then
        merged.tagged := base.tagged | op.tagged;
        request_credits := request_credits + 1;
      else
        if base.valid then
          assert request_recalls < REQUEST_CREDITS "displaced line with no queue entry";
          request_recalls := request_recalls + 1;
        else
          request_credits := request_credits + 1;
        end;
        merged.valid := true;
        merged.tag := op.tag;
        merged.tagged := op.tagged;
      end;
      next_write.reserved := true;
      next_write.writes := true;
    elsif op.kind = WALK then
      next_write.reserved := true;
      if unreadable then
        next_write.writes := true;
        walker_credits := walker_credits + 1;
      elsif matches(base, op.walk) then
        assert walker_recalls < WALKER_CREDITS "walked line with no queue entry";
        walker_recalls := walker_recalls + 1;
        merged := invalid_entry(base.lost);
        next_write.writes := true;
      else
        walker_credits := walker_credits + 1;
      end;
    end;
    reference[op.set] := merged;
    next_write.forwards := true;
    next_write.set := op.set;
    next_write.entry := merged;
  end;

  -- HASH STAGE
  -- The slot granted now is read two cycles later, when the operation now in decode writes.
  slot_free := !reserves_write(decode_stage.op);
  for p: port_t do
    wants[p] := ingress[p].kind != BUBBLE & !credit_hold[p]
              & (ingress[p].kind != UPDATE | request_credits > 0);
  end;
  walker_wants := walking & walker_credits > 0 & mapped.kind != WALK;

  winner := 2;
  if !slot_free then
    winner := 2;
  elsif walker_wants & FORCED_WALKER_SLOT & refused >= STARVE_LIMIT then
    winner := 2;
  elsif wants[0] & wants[1] then
    if HELD_PORT_WINS & held[0] & !held[1] then
      winner := 0;
    elsif HELD_PORT_WINS & held[1] & !held[0] then
      winner := 1;
    else
      winner := tie_loser;
    end;
    tie_loser := 1 - winner;
  elsif wants[0] then
    winner := 0;
  elsif wants[1] then
    winner := 1;
  end;

  clear_op(map_stage);
  if slot_free & winner < 2 then
    map_stage := ingress[winner];
    if map_stage.kind = UPDATE then request_credits := request_credits - 1; end;
    clear_op(ingress[winner]);
  elsif slot_free & walker_wants then
    map_stage.kind := WALK;
    map_stage.set := walk_set;
    map_stage.walk := walk_kind;
    walker_credits := walker_credits - 1;
    if walk_set = SET_COUNT - 1 then
      walking := false;
      undefine walk_kind;
      undefine walk_set;
    else
      walk_set := walk_set + 1;
    end;
  end;

  if walker_wants & map_stage.kind != WALK then
    assert refused < STARVE_LIMIT + BLOCKED_SLOTS "walker refused without bound";
    refused := refused + 1;
  else
    refused := 0;
  end;

  -- GRANT AGES
  for s: set_t do
    if grant_age[s] < 3 then grant_age[s] := grant_age[s] + 1; end;
  end;
  if map_stage.kind != BUBBLE then
    map_stage.follows := grant_age[map_stage.set];
    grant_age[map_stage.set] := 0;
  end;

  if DIRECT_OFFER then clear_op(ingress[0]); end;
  for p: port_t do
    held[p] := ingress[p].kind != BUBBLE;
  end;

  -- SHIFT
  read_stage := mapped;
  merge_stage := decode_stage;
  decode_stage := next_decode;
  last_written := next_last;
  if write_stage.writes then
    sram[write_stage.set].corrupt := false;
    sram[write_stage.set].entry := write_stage.entry;
  end;
  write_stage := next_write;

  -- An entry kept for forwarding that no operation in decode or merge can take any more is
  -- dropped, so that states do not differ in it.
  if last_written.forwards
     & (merge_stage.op.kind = BUBBLE | merge_stage.op.set != last_written.set) then
    clear_written(last_written);
  end;
  if write_stage.forwards & !write_stage.writes
     & (merge_stage.op.kind = BUBBLE | merge_stage.op.set != write_stage.set)
     & (decode_stage.op.kind = BUBBLE | decode_stage.op.set != write_stage.set) then
    write_stage.forwards := false;
    undefine write_stage.entry;
    if !write_stage.reserved then undefine write_stage.set; end;
  end;
end;
end;

-- PORTS AND MESH
ruleset p: port_t; kind: kind_t; s: set_t; t: tag_t; tagged: boolean do
  rule "request arrives"
    !draining & !DIRECT_OFFER & p < PORTS & ingress[p].kind = BUBBLE
    & (kind = LOOKUP | kind = UPDATE)
    & (kind = UPDATE & FALLBACK_TAGS | !tagged)
  ==>
  begin
    ingress[p].kind := kind;
    ingress[p].set := s;
    ingress[p].tag := t;
    if kind = UPDATE then ingress[p].tagged := tagged; end;
  end;
end;

rule "displacement recall accepted"
  request_recalls > 0
==>
begin
  request_recalls := request_recalls - 1;
  request_credits := request_credits + 1;
end;

rule "walk recall accepted"
  walker_recalls > 0
==>
begin
  walker_recalls := walker_recalls - 1;
  walker_credits := walker_credits + 1;
end;

-- WALK TRIGGER
ruleset kind: walk_t do
  rule "walk starts"
    !draining & !walking & (FALLBACK_TAGS | kind = ALL_VALID)
  ==>
  begin
    walking := true;
    walk_kind := kind;
    walk_set := 0;
  end;
end;

-- ERRORS
-- A stored word is corrupted only as it is about to be read, since a corrupt word that is
-- overwritten unread changes nothing that can be seen.
ruleset s: set_t do
  rule "double-bit error"
    !draining & !error_spent & sram[s].entry.valid
    & read_stage.kind != BUBBLE & read_stage.set = s
  ==>
  begin
    error_spent := true;
    sram[s].corrupt := true;
  end;
end;

-- DEADLOCK
-- Once traffic stops, the clock runs with no credit holds and the mesh drains. The checker
-- reports any state from which only the clock is enabled and it no longer changes anything.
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

-- CHECKS
invariant "credits conserved"
  request_credits + updates_in_flight() + request_recalls = REQUEST_CREDITS
  & walker_credits + walks_in_flight() + walker_recalls = WALKER_CREDITS;

invariant "stored words agree with the reference"
  forall s: set_t do
    (!sram[s].corrupt & !(write_stage.writes & write_stage.set = s)
     & !(merge_stage.op.kind != BUBBLE & merge_stage.op.set = s)
     & !(decode_stage.op.kind != BUBBLE & decode_stage.op.set = s)
     & !(read_stage.kind != BUBBLE & read_stage.set = s)
     & !(map_stage.kind != BUBBLE & map_stage.set = s))
    -> sram[s].entry = reference[s]
  end;
