-- Writer and tracker, cycle by cycle

const
  -- run.sh replaces FAULT to show that each check fails on a broken variant
  FAULT: 0;
  FAULT_ONE_COMMIT: 1;
  FAULT_FREE_AT_RELEASE: 2;
  FAULT_PICK_AT_COMPLETION: 3;
  FAULT_NO_CREDIT: 4;
  FAULT_KEEP_READY: 5;

  -- Bound on the cycles from the last lane of a load at the ports to the cycle before its release
  -- A load is released at most RELEASE_LIMIT + 1 cycles after its last lane. The worst case is reached
  -- when two loads share a bank and their writes are partial and refused once: 15 cycles with two queue
  -- entries per bank, 21 with one.
  RELEASE_LIMIT: 14;

  -- Write queue entries per bank, and so credits per bank
  DEPTH: 2;

type
  Tag: 0..1;
  HalfRow: 0..1;
  Bank: 0..1;
  Lane: 0..1;
  Slot: 0..1;
  QueueSlot: 0..DEPTH - 1;
  Lanes: array [Lane] of boolean;

  -- Allocation choices: none, or tag and the masks of half-rows 0 and 1, one of 00 00, 01 01, 11 11,
  -- 11 00 and 01 11
  -- Lane 1 alone is the mirror image of lane 0 alone, because no state is shared between the lanes of two tags.
  -- Tag t always writes quad t, so the scheduler's write-after-write rule holds by itself.
  AllocationChoice: 0..10;
  Masks: array [HalfRow] of Lanes;
  -- Beat choices: none, or tag, half-row and one of the masks 01, 10, 11
  BeatChoice: 0..12;

  Entry: record
    allocated: boolean;
    expected: Masks;
    arrived: array [HalfRow] of Lanes;
    ready: array [HalfRow] of boolean;
    count: 0..2;
  end;

  -- The allocation register also carries whether the ports take the tag as in use.
  AllocationRegister: record
    valid: boolean;
    tag: Tag;
    expected: Masks;
    in_use: boolean;
  end;

  -- The beat register also carries the outcome that the ports give the beat in the cycle it is accepted.
  BeatRegister: record
    valid: boolean;
    tag: Tag;
    half_row: HalfRow;
    lanes: Lanes;
    unallocated: boolean;
    merged: Lanes;
  end;

  WriteStage: record
    valid: boolean;
    tag: Tag;
    half_row: HalfRow;
    bank: Bank;
    partial: boolean;
  end;

  BankWrite: record
    tag: Tag;
    half_row: HalfRow;
    partial: boolean;
  end;

  BankState: record
    entry: array [QueueSlot] of BankWrite;
    length: 0..DEPTH;
    step: 0..2;
    waited: boolean;
    commit_valid: boolean;
    commit_tag: Tag;
    credit: boolean;
  end;

  TagRegister: record
    valid: boolean;
    tag: Tag;
  end;

var
  -- ports, as the scheduler and the memory system see them
  pending: array [Tag] of boolean;
  port_expected: array [Tag] of Masks;
  port_arrived: array [Tag] of array [HalfRow] of Lanes;
  committed: array [Tag] of array [HalfRow] of boolean;
  age: array [Tag] of 0..RELEASE_LIMIT;

  -- input registers
  allocation: AllocationRegister;
  beat: BeatRegister;

  -- tracker
  table: array [Tag] of Entry;
  release: array [Slot] of Tag;
  release_length: 0..2;
  scoreboard: TagRegister;
  freeing: TagRegister;

  -- writer
  read_stage: WriteStage;
  bus: WriteStage;
  credits: array [Bank] of 0..DEPTH;

  bank: array [Bank] of BankState;
  notice: array [Bank] of TagRegister;

function bank_of(t: Tag; half_row: HalfRow): Bank;
begin
  return (t + half_row) % 2;
end;

function lanes_of(mask: 0..3): Lanes;
var
  lanes: Lanes;
begin
  for l: Lane do
    lanes[l] := (mask / (l + 1)) % 2 = 1;
  end;
  return lanes;
end;

function empty(lanes: Lanes): boolean;
begin
  return forall l: Lane do !lanes[l] end;
end;

function full(lanes: Lanes): boolean;
begin
  return forall l: Lane do lanes[l] end;
end;

function allocation_tag(choice: AllocationChoice): Tag;
begin
  return (choice - 1) % 2;
end;

function allocation_masks(choice: AllocationChoice): Masks;
var
  masks: Masks;
begin
  switch (choice - 1) / 2
    case 0:
      masks[0] := lanes_of(0);
      masks[1] := lanes_of(0);
    case 1:
      masks[0] := lanes_of(1);
      masks[1] := lanes_of(1);
    case 2:
      masks[0] := lanes_of(3);
      masks[1] := lanes_of(3);
    case 3:
      masks[0] := lanes_of(3);
      masks[1] := lanes_of(0);
    else
      masks[0] := lanes_of(1);
      masks[1] := lanes_of(3);
  end;
  return masks;
end;

function beat_tag(choice: BeatChoice): Tag;
begin
  return (choice - 1) % 2;
end;

function beat_half_row(choice: BeatChoice): HalfRow;
begin
  return ((choice - 1) / 2) % 2;
end;

function beat_mask(choice: BeatChoice): 0..3;
begin
  return (choice - 1) / 4 + 1;
end;

-- Check the scheduler's rules for an allocation
-- A tag in use is offered only in the cycle that shows its release, the last cycle in which the
-- block must ignore it, and with one mask, because the block ignores the allocation.
function allocation_legal(choice: AllocationChoice): boolean;
var
  t: Tag;
begin
  if choice = 0 then
    return true;
  end;
  t := allocation_tag(choice);
  return !pending[t] | (choice <= 2 & scoreboard.valid & scoreboard.tag = t);
end;

-- Keep beats that merge no lane to one mask
-- Their outcome does not depend on the lanes, and a beat for a free tag merges none.
function beat_useful(choice: BeatChoice): boolean;
var
  t: Tag;
  h: HalfRow;
  lanes: Lanes;
begin
  if choice = 0 then
    return true;
  end;
  if beat_mask(choice) = 3 then
    return true;
  end;
  t := beat_tag(choice);
  h := beat_half_row(choice);
  lanes := lanes_of(beat_mask(choice));
  return pending[t] & exists l: Lane do lanes[l] & port_expected[t][h][l] & !port_arrived[t][h][l] end;
end;

-- Offer a free SRAM cycle only to a bank that can use it
-- A head that was refused once gets the next cycle, as the write age forces it.
function free_useful(b: Bank; free: boolean): boolean;
begin
  return !free | (bank[b].length > 0 & bank[b].step = 0 & !bank[b].waited);
end;

function port_complete(t: Tag): boolean;
begin
  return pending[t] & forall h: HalfRow do port_arrived[t][h] = port_expected[t][h] end;
end;

function tag_in_flight(t: Tag): boolean;
begin
  return (read_stage.valid & read_stage.tag = t)
       | (bus.valid & bus.tag = t)
       | (exists b: Bank do
            (exists s: QueueSlot do s < bank[b].length & bank[b].entry[s].tag = t end)
          | (bank[b].commit_valid & bank[b].commit_tag = t)
          | (notice[b].valid & notice[b].tag = t)
          end);
end;

function release_queued(t: Tag): boolean;
begin
  return exists s: Slot do s < release_length & release[s] = t end;
end;

function notices_in_flight(t: Tag): 0..4;
var
  count: 0..4;
begin
  count := 0;
  for b: Bank do
    if bank[b].commit_valid & bank[b].commit_tag = t then
      count := count + 1;
    end;
    if notice[b].valid & notice[b].tag = t then
      count := count + 1;
    end;
  end;
  return count;
end;

function committed_rows(t: Tag): 0..2;
var
  count: 0..2;
begin
  count := 0;
  for h: HalfRow do
    if committed[t][h] then
      count := count + 1;
    end;
  end;
  return count;
end;

procedure merge(t: Tag; h: HalfRow; merged: Lanes);
begin
  for l: Lane do
    if merged[l] then
      table[t].arrived[h][l] := true;
    end;
  end;
  if table[t].arrived[h] = table[t].expected[h] then
    table[t].ready[h] := true;
  end;
end;

procedure clear_tag_register(var register: TagRegister);
begin
  undefine register;
  register.valid := false;
end;

procedure clear_stage(var stage: WriteStage);
begin
  undefine stage;
  stage.valid := false;
end;

startstate "reset"
begin
  for t: Tag do
    pending[t] := false;
    undefine port_expected[t];
    undefine port_arrived[t];
    undefine committed[t];
    undefine age[t];
    undefine table[t];
    table[t].allocated := false;
    for h: HalfRow do
      table[t].ready[h] := false;
    end;
  end;
  undefine allocation;
  allocation.valid := false;
  undefine beat;
  beat.valid := false;
  undefine release;
  release_length := 0;
  clear_tag_register(scoreboard);
  clear_tag_register(freeing);
  clear_stage(read_stage);
  clear_stage(bus);
  for b: Bank do
    credits[b] := DEPTH;
    undefine bank[b];
    bank[b].length := 0;
    bank[b].step := 0;
    bank[b].waited := false;
    bank[b].commit_valid := false;
    bank[b].credit := false;
    clear_tag_register(notice[b]);
  end;
end;

ruleset allocation_choice: AllocationChoice; beat_choice: BeatChoice; free0: boolean; free1: boolean do
  rule "cycle"
    allocation_legal(allocation_choice) & beat_useful(beat_choice)
    & free_useful(0, free0) & free_useful(1, free1)
  ==>
  var
    free: array [Bank] of boolean;
    incoming: BeatRegister;
    merged: Lanes;
    write_staging: boolean;
    done: array [Tag] of boolean;
    picked: WriteStage;
    allocation_in_use: boolean;
    popped: boolean;
    t: Tag;
    h: HalfRow;
    b: Bank;
  begin
    for b2: Bank do
      free[b2] := (b2 = 0 ? free0 : free1) | bank[b2].waited;
    end;

    -- Classify the beat at the ports
    undefine incoming;
    incoming.valid := beat_choice != 0;
    if incoming.valid then
      t := beat_tag(beat_choice);
      h := beat_half_row(beat_choice);
      incoming.tag := t;
      incoming.half_row := h;
      incoming.lanes := lanes_of(beat_mask(beat_choice));
      incoming.unallocated := !pending[t];
      for l: Lane do
        incoming.merged[l] := false;
      end;
      if pending[t] then
        for l: Lane do
          if incoming.lanes[l] & port_expected[t][h][l] & !port_arrived[t][h][l] then
            incoming.merged[l] := true;
            port_arrived[t][h][l] := true;
          end;
        end;
      end;
    end;

    -- Check the allocation against the tags in use
    undefine allocation_in_use;
    if allocation_choice != 0 then
      allocation_in_use := pending[allocation_tag(allocation_choice)];
    end;

    -- Free the released tag at the ports
    if scoreboard.valid then
      t := scoreboard.tag;
      assert pending[t] "release of a load that is not pending";
      assert committed_rows(t) = 2 "release before every half-row committed";
      pending[t] := false;
        undefine port_expected[t];
      undefine port_arrived[t];
      undefine committed[t];
      undefine age[t];
    end;

    -- Accept the allocation at the ports
    if allocation_choice != 0 & !allocation_in_use then
      t := allocation_tag(allocation_choice);
      pending[t] := true;
      port_expected[t] := allocation_masks(allocation_choice);
      for h2: HalfRow do
        for l: Lane do
          port_arrived[t][h2][l] := false;
        end;
      end;
    end;

    -- Age complete loads at the ports
    for t2: Tag do
      if port_complete(t2) then
        if isundefined(age[t2]) then
          age[t2] := 0;
        else
          assert age[t2] < RELEASE_LIMIT "complete load not released in time";
          age[t2] := age[t2] + 1;
        end;
      end;
    end;

    -- Merge the registered beat
    write_staging := false;
    undefine merged;
    if beat.valid then
      t := beat.tag;
      h := beat.half_row;
      assert table[t].allocated = !beat.unallocated "beat outcome differs from the ports";
      for l: Lane do
        merged[l] := false;
      end;
      if table[t].allocated then
        for l: Lane do
          merged[l] := beat.lanes[l] & table[t].expected[h][l] & !table[t].arrived[h][l];
        end;
      end;
      assert merged = beat.merged "merged lanes differ from the ports";
      write_staging := !empty(merged);
    end;

    -- The broken variant lets the writer see a half-row in the cycle that completes it.
    if write_staging & FAULT = FAULT_PICK_AT_COMPLETION then
      merge(beat.tag, beat.half_row, merged);
    end;

    -- Pick a complete half-row for the write bus
    undefine picked;
    picked.valid := false;
    for t2: Tag do
      for h2: HalfRow do
        if !picked.valid & table[t2].ready[h2] then
          b := bank_of(t2, h2);
          if credits[b] > 0 | FAULT = FAULT_NO_CREDIT then
            picked.valid := true;
            picked.tag := t2;
            picked.half_row := h2;
            picked.bank := b;
            picked.partial := !full(table[t2].expected[h2]);
          end;
        end;
      end;
    end;
    if picked.valid then
      if FAULT != FAULT_KEEP_READY then
        table[picked.tag].ready[picked.half_row] := false;
      end;
      if credits[picked.bank] > 0 then
        credits[picked.bank] := credits[picked.bank] - 1;
      end;
    end;

    -- Check the staging ports
    if write_staging & picked.valid then
      assert !(beat.tag = picked.tag & beat.half_row = picked.half_row)
        "staging written and read at one address in one cycle";
    end;

    -- Update the arrived lanes
    if write_staging & FAULT != FAULT_PICK_AT_COMPLETION then
      merge(beat.tag, beat.half_row, merged);
    end;

    -- Count commit notices
    for t2: Tag do
      done[t2] := false;
    end;
    for b2: Bank do
      if notice[b2].valid & !(FAULT = FAULT_ONE_COMMIT & b2 = 1 & notice[0].valid) then
        t := notice[b2].tag;
        assert table[t].allocated "commit notice for a free tag";
        assert table[t].count < 2 "commit counter overflow";
        table[t].count := table[t].count + 1;
        if table[t].count = 2 then
          done[t] := true;
        end;
      end;
    end;

    -- Load the registered allocation
    if allocation.valid then
      assert table[allocation.tag].allocated = allocation.in_use "tag in use differs from the ports";
    end;
    if allocation.valid & !allocation.in_use then
      t := allocation.tag;
      assert !table[t].ready[0] & !table[t].ready[1] & !tag_in_flight(t) & !release_queued(t)
        "freed tag has state left at its reuse";
      table[t].expected := allocation.expected;
      table[t].allocated := true;
      for h2: HalfRow do
        for l: Lane do
          table[t].arrived[h2][l] := false;
        end;
      end;
      table[t].count := 0;
      for h2: HalfRow do
        committed[t][h2] := empty(allocation.expected[h2]);
        if committed[t][h2] then
          table[t].count := table[t].count + 1;
        end;
      end;
      done[t] := table[t].count = 2;
    end;

    -- Free the tag one cycle after its release left
    -- The tracker runs one cycle behind the ports, so the tag stays allocated for beats accepted
    -- in the cycle that shows the release.
    if FAULT = FAULT_FREE_AT_RELEASE then
      if scoreboard.valid then
        table[scoreboard.tag].allocated := false;
      end;
    elsif freeing.valid then
      assert !(allocation.valid & !allocation.in_use & allocation.tag = freeing.tag)
        "tag freed in the cycle of its next allocation";
      table[freeing.tag].allocated := false;
    end;

    -- Queue complete loads, lowest tag first
    for t2: Tag do
      if done[t2] then
        assert release_length < 2 & !release_queued(t2) "release queue overflow";
        release[release_length] := t2;
        release_length := release_length + 1;
      end;
    end;

    -- Send one release
    freeing := scoreboard;
    popped := release_length > 0;
    if popped then
      scoreboard.valid := true;
      scoreboard.tag := release[0];
      if release_length = 2 then
        release[0] := release[1];
      else
        undefine release[0];
      end;
      undefine release[1];
      release_length := release_length - 1;
    else
      clear_tag_register(scoreboard);
    end;

    -- Return credits
    for b2: Bank do
      if bank[b2].credit then
        credits[b2] := credits[b2] + 1;
      end;
    end;

    -- Run the banks
    for b2: Bank do
      notice[b2].valid := bank[b2].commit_valid;
      if bank[b2].commit_valid then
        notice[b2].tag := bank[b2].commit_tag;
      else
        undefine notice[b2].tag;
      end;
      bank[b2].commit_valid := false;
      undefine bank[b2].commit_tag;
      bank[b2].credit := false;

      -- Write the head when its SRAM cycle comes
      if bank[b2].length > 0 then
        if bank[b2].step = 2 | (bank[b2].step = 0 & free[b2] & !bank[b2].entry[0].partial) then
          t := bank[b2].entry[0].tag;
          committed[t][bank[b2].entry[0].half_row] := true;
          bank[b2].commit_valid := true;
          bank[b2].commit_tag := t;
          bank[b2].credit := true;
          bank[b2].step := 0;
          bank[b2].waited := false;
          for s: QueueSlot do
            if s + 1 < bank[b2].length then
              bank[b2].entry[s] := bank[b2].entry[s + 1];
            end;
          end;
          bank[b2].length := bank[b2].length - 1;
          undefine bank[b2].entry[bank[b2].length];
        elsif bank[b2].step = 1 then
          bank[b2].step := 2;
        elsif free[b2] then
          bank[b2].step := 1;
          bank[b2].waited := false;
        else
          bank[b2].waited := true;
        end;
      end;

      -- Queue the write on the bus
      if bus.valid & bus.bank = b2 then
        assert bank[b2].length < DEPTH "bank write queue overflow";
        assert !exists s: QueueSlot do s < bank[b2].length & bank[b2].entry[s].tag = bus.tag end
          "two writes to one row in flight";
        bank[b2].entry[bank[b2].length].tag := bus.tag;
        bank[b2].entry[bank[b2].length].half_row := bus.half_row;
        bank[b2].entry[bank[b2].length].partial := bus.partial;
        bank[b2].length := bank[b2].length + 1;
      end;
    end;

    -- Advance the write path
    bus := read_stage;
    read_stage := picked;
    beat := incoming;

    undefine allocation;
    allocation.valid := allocation_choice != 0;
    if allocation.valid then
      allocation.tag := allocation_tag(allocation_choice);
      allocation.expected := allocation_masks(allocation_choice);
      allocation.in_use := allocation_in_use;
    end;
  end;
end;

-- Commit counting
invariant "no commit is lost"
  forall t: Tag do
    (table[t].allocated & pending[t]) ->
      table[t].count + notices_in_flight(t) = committed_rows(t)
  end;

invariant "credits match the bank queues"
  forall b: Bank do
    credits[b] + bank[b].length + (bank[b].credit ? 1 : 0)
      + (read_stage.valid & read_stage.bank = b ? 1 : 0)
      + (bus.valid & bus.bank = b ? 1 : 0) = DEPTH
  end;

invariant "a half-row is written at most once"
  forall t: Tag do forall h: HalfRow do
    table[t].allocated ->
      ((table[t].ready[h] ? 1 : 0)
       + (read_stage.valid & read_stage.tag = t & read_stage.half_row = h ? 1 : 0)
       + (bus.valid & bus.tag = t & bus.half_row = h ? 1 : 0)
       + (exists b: Bank do exists s: QueueSlot do
            s < bank[b].length & bank[b].entry[s].tag = t & bank[b].entry[s].half_row = h
          end end ? 1 : 0)) <= 1
  end end;

