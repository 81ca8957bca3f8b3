-- Slice lookup and broadcast pipelines

const
  -- Revision 1 is the base design, 2 adds the COMMIT compare.
  REVISION: 2;

  -- Bucket read edges covered by the compare, relative to the COMMIT edge t.
  -- Only -1 to 1 can be held by the pipeline below.
  WINDOW_FIRST: -1;
  WINDOW_LAST: 1;

  -- A lookup counts in the compare only when it read the slot as migrating.
  QUALIFY: 1;

  -- The collision bypass takes its hit from the final write enable.
  BYPASS_FINAL: 1;

  AGE: 4;
  MAX_ROUNDS: 2;

type
  -- Bucket 0 migrates from destination 0 to 1, bucket 1 stays on 0.
  bucket_t: 0..1;
  dest_t: 0..1;
  stage_t: 0..7;
  age_t: 0..AGE;
  round_t: 0..MAX_ROUNDS;
  op_t: enum { OP_WR_BUCKET, OP_CLEAR, OP_QUERY, OP_COMMIT };
  sequencer_t: enum { IDLE, ARMING, AGING, QUERY_SENT, COMMIT_SENT, STALLED,
                      CANCELLING, CANCELLED, FREED };

  slot_t: record
    cur: dest_t;
    next: dest_t;
    migrating: boolean;
  end;

  lookup_t: record
    valid: boolean;
    bucket: bucket_t;
    migrating: boolean;
  end;

  broadcast_t: record
    valid: boolean;
    op: op_t;
    data: slot_t;
    active: boolean;
  end;

  reply_t: record
    valid: boolean;
    active: boolean;
  end;

var
  -- Bucket table and activity bits
  slot: array [bucket_t] of slot_t;
  activity: array [bucket_t] of boolean;

  -- Lookup k was accepted k edges before the last edge. It reads its slot
  -- on the edge that moves it from stage 4 to 5 and sets its activity bit on
  -- the edge that moves it from stage 6 to 7. Stage 7 is kept for the compare.
  lookup: array [stage_t] of lookup_t;

  -- Op registered at the last edge (0) and at the edge before (1)
  bc: array [0..1] of broadcast_t;
  rp: reply_t;

  -- Sequencer of the one staging entry, with the other seven slices folded
  -- into a nondeterministic reply
  sequencer: sequencer_t;
  wait: age_t;
  rounds: round_t;
  slice_done: boolean;
  others_done: boolean;

  -- Order check of bucket 0: edges since the last lookup that returned the
  -- old destination, and whether one has returned the new one
  since_old: age_t;
  new_seen: boolean;

procedure ClearLookup(k: stage_t);
begin
  lookup[k].valid := false;
  undefine lookup[k].bucket;
  undefine lookup[k].migrating;
end;

procedure ClearBroadcast(var b: broadcast_t);
begin
  b.valid := false;
  undefine b.op;
  undefine b.data;
  undefine b.active;
end;

procedure Issue(var b: broadcast_t; op: op_t);
begin
  b.valid := true;
  b.op := op;
end;

procedure Store(var b: broadcast_t; cur: dest_t; next: dest_t; migrating: boolean);
begin
  b.data.cur := cur;
  b.data.next := next;
  b.data.migrating := migrating;
end;

-- Count a failed round and send the entry back with CLEAR
procedure FailRound(var b: broadcast_t);
begin
  Issue(b, OP_CLEAR);
  rounds := rounds + 1;
  if rounds = MAX_ROUNDS then
    sequencer := STALLED;
    undefine wait;
  else
    sequencer := AGING;
    wait := AGE;
  end;
end;

-- Lookup of stage k matches a COMMIT whose write edge is the next edge
function Matches(k: stage_t): boolean;
begin
  return REVISION = 2
       & lookup[k].valid
       & 6 - k >= WINDOW_FIRST
       & 6 - k <= WINDOW_LAST
       & lookup[k].bucket = 0
       & (QUALIFY = 0 | lookup[k].migrating);
end;

startstate
begin
  for b: bucket_t do
    slot[b].cur := 0;
    slot[b].next := 0;
    slot[b].migrating := false;
    activity[b] := false;
  end;
  for k: stage_t do
    ClearLookup(k);
  end;
  ClearBroadcast(bc[0]);
  ClearBroadcast(bc[1]);
  rp.valid := false;
  undefine rp.active;
  sequencer := IDLE;
  undefine wait;
  rounds := 0;
  slice_done := false;
  others_done := false;
  since_old := AGE;
  new_seen := false;
end;

-- One clock edge. take is the lookup accepted at this edge (0 none, 1 bucket
-- 0, 2 bucket 1). others_active is the other slices' reply to an op whose
-- reply is seen at this edge.
ruleset take: 0..2; others_active: boolean do
rule "clock edge"
  true
==>
var
  write: boolean;
  forward: boolean;
  match: boolean;
  data: slot_t;
  read: slot_t;
  reply: reply_t;
  issued: broadcast_t;
  set_bucket: bucket_t;
  b: bucket_t;
begin
  -- Form the write enable of the op registered two edges ago
  write := false;
  forward := false;
  match := false;
  reply.valid := false;
  undefine reply.active;
  undefine data;
  if bc[1].valid then
    switch bc[1].op
    case OP_WR_BUCKET:
      write := true;
      forward := true;
      data := bc[1].data;
    case OP_QUERY:
      reply.valid := true;
      reply.active := bc[1].active;
    case OP_COMMIT:
      for k := 5 to 7 do
        if Matches(k) then
          match := true;
        end;
      end;
      write := !bc[1].active & !match;
      forward := write | BYPASS_FINAL = 0;
      data.cur := 1;
      data.next := 1;
      data.migrating := false;
      reply.valid := true;
      reply.active := bc[1].active | match;
      cover "COMMIT suppressed by the compare" REVISION = 1 | (match & !bc[1].active);
      cover "COMMIT written with a lookup of the other bucket in the window"
        write & ((lookup[5].valid & lookup[5].bucket = 1)
               | (lookup[6].valid & lookup[6].bucket = 1));
      cover "COMMIT written with a lookup reading at the write edge"
        write & lookup[4].valid & lookup[4].bucket = 0;
      cover "COMMIT written with a lookup reading one edge after the write"
        write & lookup[3].valid & lookup[3].bucket = 0;
      cover "COMMIT suppressed with a lookup reading at the write edge"
        !write & lookup[4].valid & lookup[4].bucket = 0;
      cover "COMMIT suppressed with a lookup reading one edge after the write"
        !write & lookup[3].valid & lookup[3].bucket = 0;
      cover "COMMIT to a committed slice with the bucket in flight"
        slice_done & ((lookup[5].valid & lookup[5].bucket = 0)
                    | (lookup[6].valid & lookup[6].bucket = 0));
    else
    end;
  end;

  -- Read the bucket of the lookup accepted five edges ago
  if since_old < AGE then
    since_old := since_old + 1;
  end;
  undefine read;
  if lookup[4].valid then
    b := lookup[4].bucket;
    if b = 0 & forward then
      read := data;
    else
      read := slot[b];
    end;
    if b = 0 then
      if read.cur = 1 then
        assert since_old = AGE "packet order: new destination within the aging interval";
        new_seen := true;
      else
        assert !new_seen "packet order: old destination after the new one";
        since_old := 0;
      end;
    end;
  end;

  -- Set and clear activity bits, a set winning over a clear
  if bc[0].valid then
    if bc[0].op = OP_CLEAR | (bc[0].op = OP_WR_BUCKET & bc[0].data.migrating) then
      activity[0] := false;
    end;
  end;
  if lookup[6].valid then
    if lookup[6].migrating then
      set_bucket := lookup[6].bucket;
      activity[set_bucket] := true;
    end;
  end;

  -- Write the bucket table
  if write then
    slot[0] := data;
  end;

  -- Advance the lookup pipeline
  for k := 7 to 1 by -1 do
    lookup[k] := lookup[k - 1];
  end;
  if lookup[5].valid then
    lookup[5].migrating := read.migrating;
  end;
  if REVISION = 1 then
    ClearLookup(7);
  end;
  if take = 0 then
    ClearLookup(0);
  else
    lookup[0].valid := true;
    lookup[0].bucket := take - 1;
    undefine lookup[0].migrating;
  end;

  -- Run the sequencer on the reply presented after the last edge
  ClearBroadcast(issued);
  switch sequencer
  case ARMING:
    Issue(issued, OP_WR_BUCKET);
    Store(issued, 0, 1, true);
    sequencer := AGING;
    wait := AGE;
  case AGING:
    if wait = 0 then
      Issue(issued, OP_QUERY);
      sequencer := QUERY_SENT;
      undefine wait;
    else
      wait := wait - 1;
    end;
  case QUERY_SENT:
    if rp.valid then
      assert !(slice_done & rp.active) "a committed slice replies active to QUERY";
      if !rp.active & (others_done | !others_active) then
        Issue(issued, OP_COMMIT);
        sequencer := COMMIT_SENT;
      else
        FailRound(issued);
      end;
    end;
  case COMMIT_SENT:
    if rp.valid then
      assert !(slice_done & rp.active) "a committed slice replies active to COMMIT";
      if !rp.active then
        slice_done := true;
      end;
      if !others_active then
        others_done := true;
      end;
      if slice_done & others_done then
        sequencer := FREED;
      else
        FailRound(issued);
      end;
    end;
  case CANCELLING:
    Issue(issued, OP_WR_BUCKET);
    Store(issued, 0, 0, false);
    sequencer := CANCELLED;
  else
  end;

  -- Register the op, sampling the activity bit as it is after this edge
  bc[1] := bc[0];
  bc[0] := issued;
  if issued.valid then
    if issued.op = OP_QUERY | issued.op = OP_COMMIT then
      bc[0].active := activity[0];
    end;
  end;
  rp := reply;
end;
end;

-- Commands
rule "PUSH and START"
  sequencer = IDLE
==>
begin
  sequencer := ARMING;
end;

rule "RESUME"
  sequencer = STALLED
==>
begin
  sequencer := AGING;
  wait := AGE;
  rounds := 0;
end;

rule "CANCEL"
  sequencer = STALLED & !slice_done & !others_done
==>
begin
  sequencer := CANCELLING;
end;

-- Bucket contents
invariant "bucket 1 never changes"
  slot[1].cur = 0 & slot[1].next = 0 & !slot[1].migrating & !activity[1];

invariant "bucket 0 holds the old or the new destination"
  (slot[0].cur = 0 & slot[0].next = 0 & !slot[0].migrating)
  | (slot[0].cur = 0 & slot[0].next = 1 & slot[0].migrating)
  | (slot[0].cur = 1 & slot[0].next = 1 & !slot[0].migrating);

invariant "a committed slice holds the new destination"
  slice_done -> (slot[0].cur = 1 & !slot[0].migrating);

invariant "a cancelled entry leaves the old destination"
  (sequencer = CANCELLED & !bc[0].valid & !bc[1].valid)
  -> (slot[0].cur = 0 & !slot[0].migrating);

-- Progress of the entry
liveness "the entry is freed, stalled or cancelled"
  sequencer = FREED | sequencer = STALLED | sequencer = CANCELLED;

cover "entry freed" sequencer = FREED;
cover "entry stalled after a partial commit" sequencer = STALLED & slice_done;
cover "entry cancelled" sequencer = CANCELLED;
