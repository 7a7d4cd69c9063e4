const
  GROUPS: 4;
  QUEUE: 2;
  MEMORY: 2;
  AHEAD: 2;
  EPOCHS: 4;
  RESETS: 2;
  LAST_ROW: 2;

  -- variants that reproduce the counterexamples, false in the design
  STALE_NEEDS_ENTRY: false;
  AXI_RESET_CLEARS_EPOCH: false;

type
  group_t: 0 .. GROUPS - 1;
  position_t: 0 .. GROUPS;
  row_t: 0 .. LAST_ROW;
  epoch_t: 0 .. EPOCHS - 1;
  queue_index_t: 0 .. QUEUE - 1;
  queue_count_t: 0 .. QUEUE;
  memory_count_t: 0 .. MEMORY;
  outside_t: 0 .. GROUPS;

  -- the data of a tail is modelled by the row that wrote it
  tail_t: record
    group: group_t;
    parity: 0 .. 1;
    epoch: epoch_t;
    data: row_t;
  end;

  slot_t: record
    has_tail: boolean;
    data: row_t;
  end;

var
  epoch: epoch_t;
  resets_left: 0 .. RESETS;
  axi_resets_left: 0 .. 1;
  may_reset: boolean;

  row: row_t;
  read_position: position_t;
  write_position: position_t;
  next_known: boolean;
  next_has_tail: boolean;
  picture_done: boolean;
  slot: array [group_t] of slot_t;

  queue: array [queue_index_t] of tail_t;
  queue_full: array [queue_index_t] of boolean;
  queue_head: queue_index_t;
  queue_count: queue_count_t;
  outside: outside_t;

  spill_valid: boolean;
  spill: tail_t;
  fill_valid: boolean;
  fill: tail_t;

  memory: array [0 .. MEMORY - 1] of tail_t;
  memory_count: memory_count_t;

  stale_dropped: boolean;
  waited_outside: boolean;

function reads_in_row(r: row_t): boolean;
begin
  return r > 0;
end;

function writes_in_row(r: row_t): boolean;
begin
  return r < LAST_ROW;
end;

function queue_slot(offset: queue_count_t): queue_index_t;
begin
  return (queue_head + offset) % QUEUE;
end;

procedure clear_line_store();
begin
  for i: queue_index_t do
    undefine queue[i];
    queue_full[i] := false;
  end;
  queue_head := 0;
  queue_count := 0;
  outside := 0;
  spill_valid := false;
  undefine spill;
  fill_valid := false;
  undefine fill;
  row := 0;
  read_position := 0;
  write_position := 0;
  next_known := false;
  undefine next_has_tail;
  picture_done := false;
  for g: group_t do
    undefine slot[g];
  end;
end;

procedure push_queue(t: tail_t);
var
  target: queue_index_t;
begin
  assert queue_count < QUEUE "push into a full queue";
  target := queue_slot(queue_count);
  assert !queue_full[target] "overflow entry overwritten before it was read";
  queue[target] := t;
  queue_full[target] := true;
  queue_count := queue_count + 1;
end;

startstate "reset"
begin
  epoch := 0;
  resets_left := RESETS;
  axi_resets_left := 1;
  may_reset := true;
  clear_line_store();
  for i: 0 .. MEMORY - 1 do
    undefine memory[i];
  end;
  memory_count := 0;
  stale_dropped := false;
  waited_outside := false;
end;

-- group read in the unpacker

rule "read group"
  reads_in_row(row)
  & read_position < GROUPS
  & (!writes_in_row(row) | read_position < write_position + AHEAD)
  & (!slot[read_position].has_tail | queue_count > 0 | outside = 0)
==>
var
  g: group_t;
  t: tail_t;
begin
  g := read_position;
  assert slot[g].data = row - 1 "slot holds another row's group";
  if slot[g].has_tail then
    assert queue_count > 0 "tail needed but neither queued nor outside";
    t := queue[queue_head];
    assert t.group = g "tail of another group popped";
    assert t.data = row - 1 "tail of another row popped";
    undefine queue[queue_head];
    queue_full[queue_head] := false;
    queue_head := (queue_head + 1) % QUEUE;
    queue_count := queue_count - 1;
  end;
  read_position := read_position + 1;
end;

rule "read waits for a tail outside"
  reads_in_row(row)
  & read_position < GROUPS
  & slot[read_position].has_tail
  & queue_count = 0
  & outside > 0
  & !waited_outside
==>
begin
  waited_outside := true;
end;

-- group write in the packer

-- the code length of a group is fixed before the packer offers it, so that
-- the liveness check cannot dodge a full spill path by choosing a short code
ruleset has_tail: boolean do
  rule "group coded"
    writes_in_row(row)
    & write_position < GROUPS
    & !next_known
  ==>
  begin
    next_known := true;
    next_has_tail := has_tail;
  end;
end;

rule "write group"
  writes_in_row(row)
  & write_position < GROUPS
  & (!reads_in_row(row) | write_position < read_position)
  & next_known
  & (!next_has_tail | (outside = 0 & queue_count < QUEUE) | !spill_valid)
==>
var
  g: group_t;
  t: tail_t;
begin
  g := write_position;
  slot[g].has_tail := next_has_tail;
  slot[g].data := row;
  if next_has_tail then
    t.group := g;
    t.parity := row % 2;
    t.epoch := epoch;
    t.data := row;
    if outside = 0 & queue_count < QUEUE then
      push_queue(t);
    else
      spill := t;
      spill_valid := true;
      outside := outside + 1;
    end;
  end;
  write_position := write_position + 1;
  next_known := false;
  undefine next_has_tail;
end;

rule "next row"
  !picture_done
  & (!reads_in_row(row) | read_position = GROUPS)
  & (!writes_in_row(row) | write_position = GROUPS)
==>
begin
  if row = LAST_ROW then
    picture_done := true;
  else
    row := row + 1;
    read_position := 0;
    write_position := 0;
  end;
end;

rule "next picture"
  picture_done
==>
begin
  picture_done := false;
  row := 0;
  read_position := 0;
  write_position := 0;
  for g: group_t do
    undefine slot[g];
  end;
end;

-- spill port: the external memory takes the tail

rule "spill transfer"
  spill_valid & memory_count < MEMORY
==>
begin
  memory[memory_count] := spill;
  memory_count := memory_count + 1;
  spill_valid := false;
  undefine spill;
end;

-- fill port: the external memory returns its oldest tail

rule "fill transfer"
  memory_count > 0
  & !fill_valid
  & (!STALE_NEEDS_ENTRY | queue_count < QUEUE)
==>
begin
  fill := memory[0];
  fill_valid := true;
  for i: 0 .. MEMORY - 2 do
    memory[i] := memory[i + 1];
  end;
  undefine memory[MEMORY - 1];
  memory_count := memory_count - 1;
end;

rule "fill of another epoch dropped"
  fill_valid & fill.epoch != epoch
==>
begin
  fill_valid := false;
  undefine fill;
  stale_dropped := true;
end;

rule "fill enters the queue"
  fill_valid & fill.epoch = epoch & queue_count < QUEUE
==>
begin
  assert outside > 0 "fill of the current epoch while no tail is outside";
  push_queue(fill);
  outside := outside - 1;
  fill_valid := false;
  undefine fill;
end;

-- resets

rule "core reset"
  may_reset & resets_left > 0
==>
begin
  clear_line_store();
  epoch := (epoch + 1) % EPOCHS;
  resets_left := resets_left - 1;
end;

rule "AXI reset"
  AXI_RESET_CLEARS_EPOCH & may_reset & axi_resets_left > 0
==>
begin
  epoch := 0;
  axi_resets_left := 0;
end;

-- from here on no reset can rescue a stuck state, so the liveness
-- property below also covers the states reached after the last reset
rule "no further resets"
  may_reset
==>
begin
  may_reset := false;
end;

liveness "picture completes" picture_done;

cover "stale fill dropped" stale_dropped;
cover "read waited for a tail outside" waited_outside;
cover "queue full with tails outside" queue_count = QUEUE & outside > 0;
cover "memory full" memory_count = MEMORY;
