-- Migration sequencer and slices

const
  SLICE_COUNT: 2;
  BUCKET_COUNT: 2;
  MAX_ROUNDS: 2;

  -- Alternatives that the specification rules out. Each gives a counterexample.
  CANCEL_AFTER_COMMIT: 0;
  START_SKIPS_WAIT: 0;
  RESUME_JOINS_ROUND: 0;

type
  slice_t: scalarset(SLICE_COUNT);
  bucket_t: scalarset(BUCKET_COUNT);
  dest_t: 0..1;
  count_t: 0..SLICE_COUNT;
  round_t: 0..MAX_ROUNDS;
  op_t: enum { OP_WR_BUCKET, OP_CLEAR, OP_QUERY, OP_COMMIT };
  phase_t: enum { IDLE, ARMING, AGING, POLLING, QUERY_SENT, QUERY_DONE,
                  COMMIT_SENT, COMMIT_DONE };

  slot_t: record
    cur: dest_t;
    next: dest_t;
    migrating: boolean;
  end;

  request_t: record
    valid: boolean;
    op: op_t;
    bucket: bucket_t;
    data: slot_t;
  end;

  reply_t: record
    valid: boolean;
    op: op_t;
    active: boolean;
  end;

  -- One staging entry per bucket, as a bucket has at most one
  entry_t: record
    valid: boolean;
    cur: dest_t;
    new: dest_t;
    armed: boolean;
    stalled: boolean;
    rounds: round_t;
    committed: array [slice_t] of boolean;
    in_round: boolean;
    polled: boolean;
  end;

  -- Order check of one bucket in one slice, kept while the bucket has an
  -- entry. aged: a full aging wait has passed since the last lookup. quiet:
  -- no lookup since the current wait began, defined while the sequencer ages.
  history_t: record
    last: dest_t;
    aged: boolean;
    quiet: boolean;
  end;

var
  -- Slices
  slot: array [slice_t] of array [bucket_t] of slot_t;
  active: array [slice_t] of array [bucket_t] of boolean;
  request: array [slice_t] of request_t;
  reply: array [slice_t] of reply_t;

  -- Staging file and sequencer
  entry: array [bucket_t] of entry_t;
  running: boolean;
  stopping: boolean;
  phase: phase_t;
  target: bucket_t;
  replies: count_t;
  any_active: boolean;

  -- Destination of each bucket as software last programmed it
  settled: array [bucket_t] of dest_t;

  history: array [slice_t] of array [bucket_t] of history_t;

function ChannelsEmpty(): boolean;
begin
  return forall s: slice_t do !request[s].valid end;
end;

function InFlight(b: bucket_t): boolean;
begin
  return exists s: slice_t do request[s].valid & request[s].bucket = b end;
end;

procedure Broadcast(op: op_t; b: bucket_t; cur: dest_t; next: dest_t; migrating: boolean);
begin
  for s: slice_t do
    assert !request[s].valid "broadcast while a slice holds an op";
    request[s].valid := true;
    request[s].op := op;
    request[s].bucket := b;
    request[s].data.cur := cur;
    request[s].data.next := next;
    request[s].data.migrating := migrating;
  end;
end;

procedure Signal(op: op_t; b: bucket_t);
begin
  for s: slice_t do
    assert !request[s].valid "broadcast while a slice holds an op";
    request[s].valid := true;
    request[s].op := op;
    request[s].bucket := b;
    undefine request[s].data;
  end;
end;

procedure FreeEntry(b: bucket_t);
begin
  for s: slice_t do
    undefine history[s][b];
  end;
  entry[b].valid := false;
  undefine entry[b].cur;
  undefine entry[b].new;
  undefine entry[b].armed;
  undefine entry[b].stalled;
  undefine entry[b].rounds;
  undefine entry[b].committed;
  undefine entry[b].in_round;
  undefine entry[b].polled;
end;

procedure EndRound();
begin
  for b: bucket_t do
    if entry[b].valid then
      entry[b].in_round := false;
      entry[b].polled := false;
    end;
  end;
  undefine target;
  undefine replies;
  undefine any_active;
  phase := IDLE;
end;

procedure BeginWait();
begin
  for s: slice_t do
    for b: bucket_t do
      if entry[b].valid then
        history[s][b].quiet := true;
      end;
    end;
  end;
  phase := AGING;
end;

startstate
begin
  for s: slice_t do
    for b: bucket_t do
      slot[s][b].cur := 0;
      slot[s][b].next := 0;
      slot[s][b].migrating := false;
      active[s][b] := false;
      undefine history[s][b];
    end;
    request[s].valid := false;
    undefine request[s].op;
    undefine request[s].bucket;
    undefine request[s].data;
    reply[s].valid := false;
    undefine reply[s].op;
    undefine reply[s].active;
  end;
  for b: bucket_t do
    FreeEntry(b);
    settled[b] := 0;
  end;
  running := false;
  stopping := false;
  phase := IDLE;
  undefine target;
  undefine replies;
  undefine any_active;
end;

-- Slices

-- A lookup of a free bucket returns its settled destination and changes
-- nothing, so only buckets with an entry are checked.
ruleset s: slice_t; b: bucket_t do
rule "lookup"
  entry[b].valid | slot[s][b].migrating
==>
var
  dest: dest_t;
begin
  dest := slot[s][b].cur;
  if entry[b].valid then
    if dest != history[s][b].last then
      assert history[s][b].aged "packet order: destination changed within the aging interval";
    end;
    history[s][b].last := dest;
    history[s][b].aged := false;
    if !isundefined(history[s][b].quiet) then
      history[s][b].quiet := false;
    end;
  end;
  if slot[s][b].migrating then
    active[s][b] := true;
  end;
end;
end;

ruleset s: slice_t do
rule "slice takes op"
  request[s].valid
==>
var
  b: bucket_t;
begin
  b := request[s].bucket;
  switch request[s].op
  case OP_WR_BUCKET:
    assert slot[s][b].cur = request[s].data.cur "WR_BUCKET moves a destination";
    if request[s].data.migrating then
      assert !slot[s][b].migrating "WR_BUCKET arms a migrating bucket";
      active[s][b] := false;
    end;
    slot[s][b] := request[s].data;
  case OP_CLEAR:
    active[s][b] := false;
  case OP_QUERY:
    assert !reply[s].valid "reply overrun";
    reply[s].valid := true;
    reply[s].op := OP_QUERY;
    reply[s].active := active[s][b];
  case OP_COMMIT:
    assert (slot[s][b].migrating & slot[s][b].next = request[s].data.cur)
         | (!slot[s][b].migrating & slot[s][b].cur = request[s].data.cur)
         "COMMIT to a bucket that is not armed";
    assert !reply[s].valid "reply overrun";
    reply[s].valid := true;
    reply[s].op := OP_COMMIT;
    reply[s].active := active[s][b];
    if !active[s][b] then
      slot[s][b] := request[s].data;
    end;
  end;
  request[s].valid := false;
  undefine request[s].op;
  undefine request[s].bucket;
  undefine request[s].data;
end;
end;

-- Sequencer

rule "round begins"
  running & !stopping & phase = IDLE
  & exists b: bucket_t do entry[b].valid & !entry[b].stalled end
==>
begin
  for b: bucket_t do
    if entry[b].valid then
      entry[b].in_round := !entry[b].stalled;
      entry[b].polled := false;
    end;
  end;
  phase := ARMING;
end;

ruleset b: bucket_t do
rule "arm entry"
  phase = ARMING & !stopping & ChannelsEmpty()
  & entry[b].valid & entry[b].in_round & !entry[b].armed
==>
begin
  Broadcast(OP_WR_BUCKET, b, entry[b].cur, entry[b].new, true);
  entry[b].armed := true;
end;
end;

-- The wait begins once every arming write has landed in every slice.
rule "aging wait begins"
  phase = ARMING & ChannelsEmpty()
  & !exists b: bucket_t do entry[b].valid & entry[b].in_round & !entry[b].armed end
==>
begin
  BeginWait();
end;

rule "aging wait ends"
  phase = AGING
==>
begin
  for s: slice_t do
    for b: bucket_t do
      if !isundefined(history[s][b].quiet) then
        if history[s][b].quiet then
          history[s][b].aged := true;
        end;
        undefine history[s][b].quiet;
      end;
    end;
  end;
  phase := POLLING;
end;

ruleset b: bucket_t do
rule "QUERY entry"
  phase = POLLING & !stopping & ChannelsEmpty()
  & entry[b].valid & entry[b].in_round & !entry[b].polled & !entry[b].stalled
==>
begin
  assert entry[b].armed "QUERY of an entry that is not armed";
  Signal(OP_QUERY, b);
  entry[b].polled := true;
  target := b;
  replies := 0;
  any_active := false;
  phase := QUERY_SENT;
end;
end;

rule "round ends"
  phase = POLLING
  & !exists b: bucket_t do
      entry[b].valid & entry[b].in_round & !entry[b].polled & !entry[b].stalled
    end
==>
begin
  EndRound();
end;

ruleset s: slice_t do
rule "sequencer takes reply"
  reply[s].valid
==>
begin
  assert (phase = QUERY_SENT & reply[s].op = OP_QUERY)
       | (phase = COMMIT_SENT & reply[s].op = OP_COMMIT) "unexpected reply";
  if reply[s].active then
    assert !entry[target].committed[s] "a committed slice replies active";
    any_active := true;
  elsif reply[s].op = OP_COMMIT then
    entry[target].committed[s] := true;
  end;
  replies := replies + 1;
  reply[s].valid := false;
  undefine reply[s].op;
  undefine reply[s].active;

  if replies = SLICE_COUNT then
    if phase = QUERY_SENT then
      phase := QUERY_DONE;
    elsif forall t: slice_t do entry[target].committed[t] end then
      for t: slice_t do
        assert slot[t][target].cur = entry[target].new & !slot[t][target].migrating
          "freed entry leaves a slice off the new destination";
      end;
      settled[target] := entry[target].new;
      FreeEntry(target);
      undefine target;
      phase := POLLING;
    else
      phase := COMMIT_DONE;
    end;
  end;
end;
end;

rule "COMMIT entry"
  phase = QUERY_DONE & !any_active & !stopping & ChannelsEmpty()
==>
begin
  Broadcast(OP_COMMIT, target, entry[target].new, entry[target].new, false);
  replies := 0;
  phase := COMMIT_SENT;
end;

rule "CLEAR entry"
  ((phase = QUERY_DONE & any_active) | phase = COMMIT_DONE)
  & !stopping & ChannelsEmpty()
==>
begin
  Signal(OP_CLEAR, target);
  entry[target].rounds := entry[target].rounds + 1;
  if entry[target].rounds = MAX_ROUNDS then
    entry[target].stalled := true;
  end;
  undefine target;
  phase := POLLING;
end;

-- An AXI reset stops the sequencer once no reply is outstanding. A round cut
-- this way is not counted.
rule "sequencer stops"
  stopping & phase != QUERY_SENT & phase != COMMIT_SENT
==>
begin
  cover "stop during the aging wait" phase = AGING;
  if phase = AGING then
    for s: slice_t do
      for b: bucket_t do
        undefine history[s][b].quiet;
      end;
    end;
  end;
  EndRound();
  running := false;
  stopping := false;
end;

-- Software

ruleset b: bucket_t do
rule "PUSH"
  !entry[b].valid
==>
begin
  cover "PUSH during a round" phase != IDLE;
  entry[b].valid := true;
  entry[b].cur := settled[b];
  entry[b].new := 1 - settled[b];
  entry[b].armed := false;
  entry[b].stalled := false;
  entry[b].rounds := 0;
  for s: slice_t do
    entry[b].committed[s] := false;
    history[s][b].last := settled[b];
    history[s][b].aged := false;
    undefine history[s][b].quiet;
  end;
  entry[b].in_round := false;
  entry[b].polled := false;
end;

rule "RESUME"
  entry[b].valid & entry[b].stalled
==>
begin
  cover "RESUME during a round" phase != IDLE;
  entry[b].stalled := false;
  entry[b].rounds := 0;
  if RESUME_JOINS_ROUND = 1 & phase != IDLE then
    entry[b].in_round := true;
    entry[b].polled := false;
  end;
end;

rule "CANCEL"
  entry[b].valid
  & !(entry[b].armed & !entry[b].stalled)
  & (CANCEL_AFTER_COMMIT = 1 | !exists s: slice_t do entry[b].committed[s] end)
  & (!entry[b].armed | ChannelsEmpty())
==>
begin
  cover "CANCEL of a stalled entry" entry[b].armed;
  if entry[b].armed then
    Broadcast(OP_WR_BUCKET, b, entry[b].cur, entry[b].cur, false);
  end;
  FreeEntry(b);
end;
end;

-- START waits for a pending stop to finish.
rule "START"
  !running & !stopping
==>
begin
  running := true;
  if START_SKIPS_WAIT = 1 then
    for b: bucket_t do
      if entry[b].valid then
        entry[b].in_round := entry[b].armed & !entry[b].stalled;
      end;
    end;
    phase := POLLING;
  end;
end;

rule "AXI reset"
  running & !stopping
==>
begin
  stopping := true;
end;

-- Ownership and data

invariant "a bucket holds the old or the new destination"
  forall s: slice_t do forall b: bucket_t do
    entry[b].valid ->
      ((slot[s][b].migrating
        & slot[s][b].cur = entry[b].cur & slot[s][b].next = entry[b].new)
       | (!slot[s][b].migrating & slot[s][b].cur = slot[s][b].next
          & (slot[s][b].cur = entry[b].cur | slot[s][b].cur = entry[b].new)))
  end end;

invariant "a committed slice holds the new destination"
  forall s: slice_t do forall b: bucket_t do
    (entry[b].valid & entry[b].committed[s])
    -> (slot[s][b].cur = entry[b].new & !slot[s][b].migrating)
  end end;

invariant "an uncommitted slice holds the old destination"
  forall s: slice_t do forall b: bucket_t do
    (entry[b].valid & !entry[b].committed[s] & !reply[s].valid)
    -> slot[s][b].cur = entry[b].cur
  end end;

invariant "a free bucket is stable on one destination"
  forall b: bucket_t do
    (!entry[b].valid & !InFlight(b))
    -> forall s: slice_t do
         slot[s][b].cur = settled[b] & slot[s][b].next = settled[b]
         & !slot[s][b].migrating
       end
  end;

invariant "a stalled entry stays armed"
  forall b: bucket_t do
    (entry[b].valid & entry[b].stalled) -> entry[b].armed
  end;

-- Progress

liveness "every entry settles and every op and reply is taken"
  (forall b: bucket_t do !entry[b].valid | entry[b].stalled end)
  & (forall s: slice_t do !request[s].valid & !reply[s].valid end);

cover "partly committed entry stalls, CANCEL refused"
  exists b: bucket_t do
    entry[b].valid & entry[b].stalled
    & (exists s: slice_t do entry[b].committed[s] end)
    & !(forall s: slice_t do entry[b].committed[s] end)
  end;

cover "migration completed"
  exists b: bucket_t do settled[b] = 1 end;
