-- Load-return protocol, message level

const
  -- run.sh replaces FAULT to show that each check fails on a broken variant
  FAULT: 0;
  FAULT_LATE_BEAT: 1;
  FAULT_ONE_NOTICE: 2;
  FAULT_WAR_ONE_REPORT: 3;
  FAULT_REPORT_EARLY: 4;
  FAULT_NO_RAW: 5;
  FAULT_REPEAT_OVERWRITE: 6;

type
  Tag: 0..1;
  Quad: 0..1;
  Offset: 0..1;
  Bank: 0..1;
  Lane: 0..1;
  Half: 0..1;
  Mask: 0..3;
  Slot: 0..1;
  Lanes: array [Lane] of boolean;
  -- Data is tracked by equality alone: a staging lane holds the load's own data or not,
  -- and a register lane holds the data of the latest load that was allocated to it or not.
  Row: array [Lane] of boolean;

  -- A half-row waits for its lanes and its writer, sits in a bank queue,
  -- has its commit notice on the way, and is counted by the tracker.
  Phase: enum { WAITING, QUEUED, NOTICED, COUNTED };

  Load: record
    quad: Quad;
    expected: Lanes;
    arrived: array [Offset] of Lanes;
    staging: array [Offset] of Row;
    phase: array [Offset] of Phase;
    count: 0..2;
  end;

  Write: record
    tag: Tag;
    offset: Offset;
    data: Row;
  end;

  BankQueue: record
    entry: array [Slot] of Write;
    length: 0..2;
  end;

  Beat: record
    full: boolean;
    tag: Tag;
    offset: Offset;
    lanes: Lanes;
  end;

  Instruction: record
    active: boolean;
    quad: Quad;
    offset: Offset;
    intact: Row;
    granted: array [Half] of boolean;
    reported: array [Half] of boolean;
  end;

var
  allocated: array [Tag] of boolean;
  load: array [Tag] of Load;
  fresh: array [Quad] of array [Offset] of Row;
  queue: array [Bank] of BankQueue;
  notice: array [Bank] of array [Tag] of boolean;
  release: array [Slot] of Tag;
  release_length: 0..2;
  straggler: Beat;
  instruction: Instruction;

function bank_of(quad: Quad; offset: Offset): Bank;
begin
  return (quad + offset) % 2;
end;

function offset_of(quad: Quad; bank: Bank): Offset;
begin
  return (bank + 2 - quad) % 2;
end;

function complete(t: Tag; o: Offset): boolean;
begin
  return forall l: Lane do load[t].arrived[o][l] = load[t].expected[l] end;
end;

function quad_pending(q: Quad): boolean;
begin
  return exists t: Tag do allocated[t] & load[t].quad = q end;
end;

-- Check write after read
function read_blocks_load(q: Quad): boolean;
begin
  if !instruction.active | instruction.quad != q then
    return false;
  end;
  if FAULT = FAULT_WAR_ONE_REPORT then
    return !instruction.reported[0];
  end;
  return !(instruction.reported[0] & instruction.reported[1]);
end;

function release_queued(t: Tag): boolean;
begin
  return exists s: Slot do s < release_length & release[s] = t end;
end;

function queued_writes(t: Tag; o: Offset): 0..2;
var
  count: 0..2;
begin
  count := 0;
  for b: Bank do
    for s: Slot do
      if s < queue[b].length & queue[b].entry[s].tag = t & queue[b].entry[s].offset = o then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

procedure push_release(t: Tag);
begin
  assert release_length < 2 "release queue overflow";
  assert !release_queued(t) "tag queued for release twice";
  release[release_length] := t;
  release_length := release_length + 1;
end;

-- Apply a beat to the staging buffer
procedure apply_beat(t: Tag; o: Offset; lanes: Lanes; own: boolean);
begin
  for l: Lane do
    if lanes[l] & load[t].expected[l] then
      if !load[t].arrived[o][l] then
        load[t].arrived[o][l] := true;
        load[t].staging[o][l] := own;
      elsif FAULT = FAULT_REPEAT_OVERWRITE then
        load[t].staging[o][l] := false;
      end;
    end;
  end;
end;

-- Count one commit notice; true when the load is complete
function count_commit(t: Tag; b: Bank): boolean;
var
  o: Offset;
begin
  assert allocated[t] "commit notice for a free tag";
  o := offset_of(load[t].quad, b);
  assert load[t].phase[o] = NOTICED "commit notice for a half-row that was not written";
  load[t].phase[o] := COUNTED;
  load[t].count := load[t].count + 1;
  return load[t].count = 2;
end;

startstate "reset"
begin
  for t: Tag do
    allocated[t] := false;
    undefine load[t];
  end;
  for q: Quad do
    for o: Offset do
      for l: Lane do
        fresh[q][o][l] := true;
      end;
    end;
  end;
  for b: Bank do
    undefine queue[b].entry;
    queue[b].length := 0;
    for t: Tag do
      notice[b][t] := false;
    end;
  end;
  undefine release;
  release_length := 0;
  undefine straggler;
  straggler.full := false;
  undefine instruction;
  instruction.active := false;
end;

-- Allocate a load
ruleset t: Tag; q: Quad; m: Mask do
  rule "allocate"
    !allocated[t] & !quad_pending(q) & !read_blocks_load(q)
  ==>
  begin
    undefine load[t];
    load[t].quad := q;
    for l: Lane do
      load[t].expected[l] := (m / (l + 1)) % 2 = 1;
    end;
    for o: Offset do
      for l: Lane do
        load[t].arrived[o][l] := false;
        if load[t].expected[l] then
          fresh[q][o][l] := false;
        end;
      end;
    end;
    allocated[t] := true;

    -- Commit half-rows without expected lanes at allocation
    if m = 0 then
      for o: Offset do
        load[t].phase[o] := COUNTED;
      end;
      load[t].count := 2;
      push_release(t);
    else
      for o: Offset do
        load[t].phase[o] := WAITING;
      end;
      load[t].count := 0;
    end;
  end;
end;

-- Return a beat with the load's data
ruleset t: Tag; o: Offset; m: 1..3 do
  rule "beat"
    allocated[t]
  ==>
  var
    lanes: Lanes;
  begin
    for l: Lane do
      lanes[l] := (m / (l + 1)) % 2 = 1;
    end;
    apply_beat(t, o, lanes, true);
  end;
end;

-- Hold back a repeated beat
-- The memory system may send a lane again; the copy that is held back carries other data.
ruleset t: Tag; o: Offset; m: 1..3 do
  rule "hold a repeated beat"
    allocated[t] & !straggler.full & complete(t, o)
  ==>
  begin
    straggler.full := true;
    straggler.tag := t;
    straggler.offset := o;
    for l: Lane do
      straggler.lanes[l] := (m / (l + 1)) % 2 = 1;
    end;
  end;
end;

rule "deliver the held beat"
  straggler.full
==>
begin
  if allocated[straggler.tag] then
    apply_beat(straggler.tag, straggler.offset, straggler.lanes, false);
  end;
  undefine straggler;
  straggler.full := false;
end;

-- Write a complete half-row to its bank
ruleset t: Tag; o: Offset do
  rule "write"
    allocated[t] & load[t].phase[o] = WAITING & complete(t, o)
    & queue[bank_of(load[t].quad, o)].length < 2
  ==>
  var
    b: Bank;
    s: Slot;
  begin
    b := bank_of(load[t].quad, o);
    s := queue[b].length;
    queue[b].entry[s].tag := t;
    queue[b].entry[s].offset := o;
    undefine queue[b].entry[s].data;
    for l: Lane do
      if load[t].expected[l] then
        queue[b].entry[s].data[l] := load[t].staging[o][l];
      end;
    end;
    queue[b].length := s + 1;
    load[t].phase[o] := QUEUED;
  end;
end;

-- Commit the oldest write of a bank
ruleset b: Bank do
  rule "bank commits"
    queue[b].length > 0
  ==>
  var
    t: Tag;
    o: Offset;
    q: Quad;
  begin
    t := queue[b].entry[0].tag;
    o := queue[b].entry[0].offset;
    assert allocated[t] & load[t].phase[o] = QUEUED "bank write for a half-row that is not queued";
    q := load[t].quad;
    assert !(instruction.active & instruction.quad = q & instruction.offset = o
             & !(instruction.granted[0] & instruction.granted[1]))
      "write lands before a read of the old value was granted";
    for l: Lane do
      if load[t].expected[l] then
        fresh[q][o][l] := queue[b].entry[0].data[l];
        if instruction.active then
          if instruction.quad = q & instruction.offset = o then
            instruction.intact[l] := false;
          end;
        end;
      end;
    end;
    assert !notice[b][t] "second commit notice of one tag in one bank";
    notice[b][t] := true;
    load[t].phase[o] := NOTICED;

    if queue[b].length = 2 then
      queue[b].entry[0] := queue[b].entry[1];
    else
      undefine queue[b].entry[0];
    end;
    undefine queue[b].entry[1];
    queue[b].length := queue[b].length - 1;
  end;
end;

-- Count one bank's commit notice
ruleset b: Bank; t: Tag do
  rule "count a commit"
    notice[b][t]
  ==>
  begin
    notice[b][t] := false;
    if count_commit(t, b) then
      push_release(t);
    end;
  end;
end;

-- Count commit notices of both banks in one step
ruleset first: Tag; second: Tag do
  rule "count commits of both banks"
    notice[0][first] & notice[1][second]
  ==>
  var
    done: array [Tag] of boolean;
  begin
    for t: Tag do
      done[t] := false;
    end;
    notice[0][first] := false;
    notice[1][second] := false;
    done[first] := count_commit(first, 0);
    if FAULT != FAULT_ONE_NOTICE then
      done[second] := count_commit(second, 1);
    end;

    -- Queue loads that complete together lowest tag first
    for t: Tag do
      if done[t] then
        push_release(t);
      end;
    end;
  end;
end;

-- Release the oldest complete load
rule "release"
  release_length > 0
==>
var
  t: Tag;
begin
  t := release[0];
  assert load[t].count = 2 & forall o: Offset do load[t].phase[o] = COUNTED end
    "release before every half-row committed";
  assert forall b: Bank do !notice[b][t] end "release with a commit notice outstanding";
  allocated[t] := false;
  undefine load[t];
  if release_length = 2 then
    release[0] := release[1];
  else
    undefine release[0];
  end;
  undefine release[1];
  release_length := release_length - 1;

  -- Drop held beats of the released load
  -- The memory system sends no beat of a load after its release.
  if FAULT != FAULT_LATE_BEAT & straggler.full then
    if straggler.tag = t then
      undefine straggler;
      straggler.full := false;
    end;
  end;
end;

-- Request an operand
ruleset q: Quad; o: Offset do
  rule "request"
    !instruction.active & (FAULT = FAULT_NO_RAW | !quad_pending(q))
  ==>
  begin
    assert forall l: Lane do fresh[q][o][l] end "register differs from its latest load";
    instruction.active := true;
    instruction.quad := q;
    instruction.offset := o;
    for l: Lane do
      instruction.intact[l] := true;
    end;
    for h: Half do
      instruction.granted[h] := false;
      instruction.reported[h] := false;
    end;
  end;
end;

-- Grant the read of one half-warp
ruleset h: Half do
  rule "grant"
    instruction.active & !instruction.granted[h] & (h = 0 | instruction.granted[0])
  ==>
  begin
    assert forall l: Lane do instruction.intact[l] end
      "read returns a value other than that of the latest committed load";
    instruction.granted[h] := true;
  end;
end;

-- Report a granted half-warp
ruleset h: Half do
  rule "report"
    instruction.active & !instruction.reported[h]
    & (instruction.granted[h] | FAULT = FAULT_REPORT_EARLY)
  ==>
  begin
    instruction.reported[h] := true;
    if forall k: Half do instruction.reported[k] & instruction.granted[k] end then
      undefine instruction;
      instruction.active := false;
    end;
  end;
end;

-- Ownership and order
invariant "one pending load per quad"
  forall t: Tag do forall u: Tag do
    (t != u & allocated[t] & allocated[u]) -> load[t].quad != load[u].quad
  end end;

invariant "bank queues and notices match the half-row phases"
  forall t: Tag do forall o: Offset do
    allocated[t] ->
      ((queued_writes(t, o) = 1) = (load[t].phase[o] = QUEUED)
       & queued_writes(t, o) <= 1
       & notice[bank_of(load[t].quad, o)][t] = (load[t].phase[o] = NOTICED))
  end end;

invariant "free tags have no write, notice or release"
  forall t: Tag do
    !allocated[t] ->
      (forall o: Offset do queued_writes(t, o) = 0 end
       & forall b: Bank do !notice[b][t] end
       & !release_queued(t))
  end;

invariant "counter matches the counted half-rows"
  forall t: Tag do
    allocated[t] ->
      load[t].count = (load[t].phase[0] = COUNTED ? 1 : 0) + (load[t].phase[1] = COUNTED ? 1 : 0)
  end;

invariant "a complete load waits for release"
  forall t: Tag do
    allocated[t] -> ((load[t].count = 2) = release_queued(t))
  end;

-- Progress
ruleset t: Tag do
  liveness "every load is released" !allocated[t];
end;

liveness "every instruction is reported" !instruction.active;
