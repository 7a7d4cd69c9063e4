const
  -- ctb of one component, column COLS-1 held
  ROWS: 4;
  COLS: 4;
  BANKS: 4;
  DEPTH: 4;
  COUNT: 8;
  AREAS: 4;
  HALF_SLOTS: 2 * ROWS;
  ADDRS: 2 * ROWS + AREAS;

type
  count_t: 0..COUNT-1;
  row_t: 0..ROWS-1;
  col_t: 0..COLS-1;
  bank_t: 0..BANKS-1;
  addr_t: 0..ADDRS-1;
  marks_t: 0..2;
  version_t: enum { UNFILTERED, READ_BACK, FILTERED };

  tag_t: record
    ctb: count_t;
    col: col_t;
    row: row_t;
    version: version_t;
  end;

  entry_t: record
    bank: bank_t;
    addr: addr_t;
    tag: tag_t;
    marks: marks_t;
  end;

  info_t: record
    ctb: count_t;
    first: boolean;
    last: boolean;
  end;

  vf_phase_t: enum { VF_START, VF_READBACK, VF_PAIR, VF_INNER, VF_HELD };
  hf_phase_t: enum { HF_START, HF_PREVIOUS, HF_COLUMN, HF_FLUSH };

var
  -- banks
  memory: array [bank_t] of array [addr_t] of tag_t;

  -- write queue, entry 0 is the oldest
  queue: array [0..DEPTH-1] of entry_t;
  queue_count: 0..DEPTH;

  -- ownership counters
  ctb_written: count_t;
  window_done: count_t;

  -- ctb information fifo
  info: array [0..3] of info_t;
  info_count: 0..4;

  -- vertical filter
  vf_phase: vf_phase_t;
  vf_ctb: count_t;
  vf_row: row_t;
  vf_col: col_t;
  vf_first: boolean;
  vf_last: boolean;
  previous_last: boolean;

  -- horizontal filter
  hf_phase: hf_phase_t;
  hf_ctb: count_t;
  hf_row: row_t;
  hf_col: col_t;
  hf_first: boolean;
  hf_last: boolean;

  progress: boolean;

function bank_of(col: col_t; row: row_t): bank_t;
begin
  return (col + row) % BANKS;
end;

function half_addr(ctb: count_t; col: col_t; row: row_t): addr_t;
begin
  return ((ctb % 2) * ROWS + row) * ((COLS + 3) / 4) + col / 4;
end;

function area_addr(ctb: count_t; row: row_t): addr_t;
begin
  return HALF_SLOTS + (ctb % AREAS) * ((ROWS + 3) / 4) + row / 4;
end;

function previous(ctb: count_t): count_t;
begin
  return (ctb + COUNT - 1) % COUNT;
end;

function distance(later: count_t; earlier: count_t): count_t;
begin
  return (later + COUNT - earlier) % COUNT;
end;

-- a queued write belongs to the ctb being filtered when it was pushed
function owner(tag: tag_t): count_t;
begin
  if tag.version = FILTERED & tag.col = COLS - 1 then
    return (tag.ctb + 1) % COUNT;
  else
    return tag.ctb;
  endif;
end;

function same_tag(a: tag_t; b: tag_t): boolean;
begin
  return a.ctb = b.ctb & a.col = b.col & a.row = b.row & a.version = b.version;
end;

procedure make_tag(var tag: tag_t; ctb: count_t; col: col_t; row: row_t; version: version_t);
begin
  tag.ctb := ctb;
  tag.col := col;
  tag.row := row;
  tag.version := version;
end;

procedure bank_write(bank: bank_t; addr: addr_t; tag: tag_t);
begin
  if isundefined(memory[bank][addr].ctb) then
    memory[bank][addr] := tag;
  elsif tag.version = FILTERED
      & memory[bank][addr].version = READ_BACK
      & memory[bank][addr].ctb = tag.ctb
      & memory[bank][addr].col = tag.col
      & memory[bank][addr].row = tag.row then
    memory[bank][addr] := tag;
  else
    error "write to a block before its last read";
  endif;
end;

ruleset vf_go: boolean; hf_go: boolean; choose_last: boolean do
rule "cycle"
  !(vf_phase = VF_START & vf_go = false & choose_last = true)
  & !(vf_phase != VF_START & choose_last = true)
==>
var
  read_valid: boolean;
  read_bank: bank_t;
  read_addr: addr_t;
  read_expect: tag_t;
  back_valid: boolean;
  back_bank: bank_t;
  back_addr: addr_t;
  back_grant: boolean;
  hazard: boolean;
  lanes: 0..2;
  lane: array [0..1] of entry_t;
  write_ready: boolean;
  busy: array [bank_t] of boolean;
  grant: array [0..1] of boolean;
  next_queue: array [0..DEPTH-1] of entry_t;
  next_count: 0..DEPTH;
  written_step: 0..4;
  hf_advance: boolean;
  vf_advance: boolean;
  tag: tag_t;
  written_before: count_t;
  done_before: count_t;
begin
  progress := false;
  written_before := ctb_written;
  done_before := window_done;
  read_valid := false;
  back_valid := false;
  back_grant := false;
  lanes := 0;
  write_ready := queue_count <= DEPTH - 2;

  -- horizontal filter read
  if hf_phase != HF_START & hf_go then
    read_valid := true;
    if hf_phase = HF_PREVIOUS then
      read_bank := bank_of(COLS - 1, hf_row);
      read_addr := area_addr(previous(hf_ctb), hf_row);
      make_tag(read_expect, previous(hf_ctb), COLS - 1, hf_row, FILTERED);
    elsif hf_phase = HF_COLUMN then
      read_bank := bank_of(hf_col, hf_row);
      read_addr := half_addr(hf_ctb, hf_col, hf_row);
      make_tag(read_expect, hf_ctb, hf_col, hf_row, FILTERED);
    else
      read_bank := bank_of(COLS - 1, hf_row);
      read_addr := area_addr(hf_ctb, hf_row);
      make_tag(read_expect, hf_ctb, COLS - 1, hf_row, UNFILTERED);
    endif;
  endif;

  -- vertical filter read-back, held until granted
  if vf_phase = VF_READBACK then
    back_valid := true;
    back_bank := bank_of(COLS - 1, vf_row);
    back_addr := area_addr(previous(vf_ctb), vf_row);
  endif;

  -- vertical filter writes
  if vf_go & write_ready then
    if vf_phase = VF_PAIR then
      if vf_first then
        lanes := 1;
        lane[0].bank := bank_of(0, vf_row);
        lane[0].addr := half_addr(vf_ctb, 0, vf_row);
        make_tag(lane[0].tag, vf_ctb, 0, vf_row, FILTERED);
        lane[0].marks := 0;
      else
        lanes := 2;
        lane[0].bank := bank_of(COLS - 1, vf_row);
        lane[0].addr := area_addr(previous(vf_ctb), vf_row);
        make_tag(lane[0].tag, previous(vf_ctb), COLS - 1, vf_row, FILTERED);
        lane[0].marks := 0;
        lane[1].bank := bank_of(0, vf_row);
        lane[1].addr := half_addr(vf_ctb, 0, vf_row);
        make_tag(lane[1].tag, vf_ctb, 0, vf_row, FILTERED);
        lane[1].marks := 0;
        assert lane[0].bank != lane[1].bank "pair in one bank";
      endif;
    elsif vf_phase = VF_INNER then
      lanes := 2;
      lane[0].bank := bank_of(vf_col, vf_row);
      lane[0].addr := half_addr(vf_ctb, vf_col, vf_row);
      make_tag(lane[0].tag, vf_ctb, vf_col, vf_row, FILTERED);
      lane[0].marks := 0;
      lane[1].bank := bank_of(vf_col + 1, vf_row);
      lane[1].addr := half_addr(vf_ctb, vf_col + 1, vf_row);
      make_tag(lane[1].tag, vf_ctb, vf_col + 1, vf_row, FILTERED);
      lane[1].marks := 0;
    elsif vf_phase = VF_HELD then
      lanes := 1;
      lane[0].bank := bank_of(COLS - 1, vf_row);
      lane[0].addr := area_addr(vf_ctb, vf_row);
      make_tag(lane[0].tag, vf_ctb, COLS - 1, vf_row, UNFILTERED);
      if vf_row = ROWS - 1 then
        lane[0].marks := 1;
      else
        lane[0].marks := 0;
      endif;
    endif;
  endif;

  -- rule 3: a queued or incoming write of the block holds the read-back
  hazard := false;
  if back_valid then
    for i: 0..DEPTH-1 do
      if i < queue_count then
        if queue[i].bank = back_bank & queue[i].addr = back_addr then
          hazard := true;
        endif;
      endif;
    endfor;
    for i: 0..1 do
      if i < lanes then
        if lane[i].bank = back_bank & lane[i].addr = back_addr then
          hazard := true;
        endif;
      endif;
    endfor;
  endif;

  -- arbiter
  for b: bank_t do
    busy[b] := false;
  endfor;
  if read_valid then
    busy[read_bank] := true;
  endif;
  if back_valid & !hazard then
    if !busy[back_bank] then
      back_grant := true;
      busy[back_bank] := true;
    endif;
  endif;
  grant[0] := false;
  grant[1] := false;
  if queue_count >= 1 then
    if !busy[queue[0].bank] then
      grant[0] := true;
      busy[queue[0].bank] := true;
    endif;
  endif;
  if queue_count >= 2 then
    if !busy[queue[1].bank] & queue[1].bank != queue[0].bank then
      grant[1] := true;
      busy[queue[1].bank] := true;
    endif;
  endif;

  -- bank accesses
  if read_valid then
    if isundefined(memory[read_bank][read_addr].ctb) then
      error "read of an empty block";
    endif;
    if !same_tag(memory[read_bank][read_addr], read_expect) then
      error "read returns another write";
    endif;
    undefine memory[read_bank][read_addr];
  endif;
  if back_grant then
    make_tag(tag, previous(vf_ctb), COLS - 1, vf_row, UNFILTERED);
    if isundefined(memory[back_bank][back_addr].ctb) then
      error "read-back of an empty block";
    endif;
    if !same_tag(memory[back_bank][back_addr], tag) then
      error "read-back returns another write";
    endif;
    memory[back_bank][back_addr].version := READ_BACK;
  endif;
  for i: 0..1 do
    if grant[i] then
      bank_write(queue[i].bank, queue[i].addr, queue[i].tag);
    endif;
  endfor;

  -- queue update and ctb_written
  written_step := 0;
  next_count := 0;
  for i: 0..DEPTH-1 do
    undefine next_queue[i];
  endfor;
  for i: 0..DEPTH-1 do
    if i < queue_count then
      if i <= 1 & grant[i] then
        if i = 0 | grant[0] then
          written_step := written_step + queue[i].marks;
        else
          -- the younger entry left first: its marks wait on the oldest
          next_queue[0].marks := next_queue[0].marks + queue[1].marks;
        endif;
      else
        next_queue[next_count] := queue[i];
        next_count := next_count + 1;
      endif;
    endif;
  endfor;
  for i: 0..1 do
    if i < lanes then
      if next_count = DEPTH then
        error "write queue overflow";
      endif;
      next_queue[next_count] := lane[i];
      next_count := next_count + 1;
    endif;
  endfor;
  queue := next_queue;
  queue_count := next_count;
  ctb_written := (ctb_written + written_step) % COUNT;

  -- horizontal filter
  hf_advance := false;
  if hf_phase = HF_START then
    if hf_go & info_count > 0 & distance(written_before, hf_ctb) >= 1 & distance(written_before, hf_ctb) <= 3 then
      if info[0].ctb != hf_ctb then
        error "ctb information out of order";
      endif;
      hf_first := info[0].first;
      hf_last := info[0].last;
      for i: 0..2 do
        info[i] := info[i + 1];
      endfor;
      undefine info[3];
      info_count := info_count - 1;
      hf_row := 0;
      if hf_first then
        hf_col := 0;
        hf_phase := HF_COLUMN;
      else
        hf_phase := HF_PREVIOUS;
      endif;
    endif;
  elsif read_valid then
    if hf_row < ROWS - 1 then
      hf_row := hf_row + 1;
    elsif hf_phase = HF_PREVIOUS then
      hf_row := 0;
      hf_col := 0;
      hf_phase := HF_COLUMN;
    elsif hf_phase = HF_COLUMN & hf_col < COLS - 2 then
      hf_row := 0;
      hf_col := hf_col + 1;
    elsif hf_phase = HF_COLUMN & hf_last then
      undefine hf_col;
      hf_row := 0;
      hf_phase := HF_FLUSH;
    else
      hf_advance := true;
    endif;
  endif;
  if hf_advance then
    window_done := (window_done + 1) % COUNT;
    hf_ctb := (hf_ctb + 1) % COUNT;
    hf_phase := HF_START;
    undefine hf_row;
    undefine hf_col;
    undefine hf_first;
    undefine hf_last;
    progress := true;
  endif;

  -- vertical filter
  vf_advance := false;
  switch vf_phase
  case VF_START:
    -- rule 1
    if vf_go & distance(vf_ctb, done_before) <= 1 then
      if info_count = 4 then
        error "ctb information fifo overflow";
      endif;
      info[info_count].ctb := vf_ctb;
      info[info_count].first := previous_last;
      info[info_count].last := choose_last;
      info_count := info_count + 1;
      vf_first := previous_last;
      vf_last := choose_last;
      vf_row := 0;
      if previous_last then
        vf_phase := VF_PAIR;
      else
        vf_phase := VF_READBACK;
      endif;
    endif;
  case VF_READBACK:
    if back_grant then
      vf_phase := VF_PAIR;
    endif;
  case VF_PAIR:
    if lanes > 0 then
      if COLS > 2 then
        vf_col := 1;
        vf_phase := VF_INNER;
      else
        vf_phase := VF_HELD;
      endif;
    endif;
  case VF_INNER:
    if lanes > 0 then
      if vf_col + 2 < COLS - 1 then
        vf_col := vf_col + 2;
      else
        undefine vf_col;
        vf_phase := VF_HELD;
      endif;
    endif;
  case VF_HELD:
    if lanes > 0 then
      if vf_row < ROWS - 1 then
        vf_row := vf_row + 1;
        if vf_first then
          vf_phase := VF_PAIR;
        else
          vf_phase := VF_READBACK;
        endif;
      else
        vf_advance := true;
      endif;
    endif;
  endswitch;
  if vf_advance then
    previous_last := vf_last;
    vf_ctb := (vf_ctb + 1) % COUNT;
    vf_phase := VF_START;
    undefine vf_row;
    undefine vf_first;
    undefine vf_last;
  endif;
end;
end;

startstate "reset"
begin
  undefine memory;
  undefine queue;
  queue_count := 0;
  ctb_written := 0;
  window_done := 0;
  undefine info;
  info_count := 0;
  vf_phase := VF_START;
  vf_ctb := 0;
  undefine vf_row;
  undefine vf_col;
  undefine vf_first;
  undefine vf_last;
  previous_last := true;
  hf_phase := HF_START;
  hf_ctb := 0;
  undefine hf_row;
  undefine hf_col;
  undefine hf_first;
  undefine hf_last;
  progress := false;
end;

-- ctb_written never counts a ctb that still has a queued write
invariant "written ctb has no queued write"
  forall i: 0..DEPTH-1 do
    i < queue_count -> distance(owner(queue[i].tag), ctb_written) <= 1
  end;

invariant "window follows its ctb"
  distance(vf_ctb, hf_ctb) <= 2;

liveness "windows keep completing"
  progress;
