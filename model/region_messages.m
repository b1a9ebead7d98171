-- configuration
-- FAULT selects a deliberately wrong variant for make faults, and make model keeps it at 0
const
  ECO: false;
  FAULT: 0;

-- sizes
const
  USERS: 2;
  CANDIDATES: 2;
  SLOTS: 2;
  QUEUE_DEPTH: 2;
  RING_WORDS: 2;

type
  user_t: scalarset(USERS);
  slot_t: 0..SLOTS-1;
  index_t: 0..CANDIDATES-1;
  count_t: 0..CANDIDATES;
  ring_t: 0..RING_WORDS-1;

  input_kind_t: enum {SLOT_START, CANDIDATE, SLOT_END_GOOD, SLOT_END_BAD};

  input_word_t: record
    kind: input_kind_t;
    user: user_t;
    slot: slot_t;
    index: index_t;
  end;

  write_t: record
    user: user_t;
    slot: slot_t;
    index: index_t;
    word: ring_t;
  end;

  stored_t: record
    slot: slot_t;
    index: index_t;
  end;

  region_state_t: enum {EMPTY, FILLING, COMPLETE, READING};

  fill_t: record
    active: boolean;
    slot: slot_t;
    base: ring_t;
    taken: count_t;
    written: count_t;
    ended: boolean;
  end;

  region_t: record
    state: region_state_t;
    slot: slot_t;
    base: ring_t;
    count: count_t;
    fill: fill_t;
  end;

  front_end_t: record
    in_slot: boolean;
    slot: slot_t;
    sent: count_t;
  end;

  status_t: record
    held: boolean;
    complete: boolean;
    slot: slot_t;
  end;

  entry_t: record
    valid: boolean;
    slot: slot_t;
  end;

  job_t: record
    user: user_t;
    slot: slot_t;
    urgent: boolean;
  end;

  readout_phase_t: enum {IDLE, PASS1, PASS2};

  readout_t: record
    phase: readout_phase_t;
    user: user_t;
    slot: slot_t;
    urgent: boolean;
    csi2: array [index_t] of boolean;
    count: count_t;
    position: count_t;
    split: count_t;
    read: array [index_t] of boolean;
  end;

var
  front_end: array [user_t] of front_end_t;

  input_valid: boolean;
  input: input_word_t;

  queue_count: 0..QUEUE_DEPTH;
  queue: array [0..QUEUE_DEPTH-1] of write_t;

  region: array [user_t] of region_t;
  write_position: array [user_t] of ring_t;
  bank: array [user_t] of array [ring_t] of stored_t;
  readout: readout_t;

  entry: array [user_t] of entry_t;
  busy: boolean;

  decoders_quiet: boolean;
  job_pending: boolean;
  job: job_t;
  done_pending: boolean;

-- helpers
function slot_after(s: slot_t): slot_t;
begin
  if s = SLOTS-1 then return 0; end;
  return s + 1;
end;

function ring_word(base: ring_t; offset: count_t): ring_t;
begin
  return (base + offset) % RING_WORDS;
end;

function ring_offset(word: ring_t; base: ring_t): ring_t;
begin
  return (word + RING_WORDS - base) % RING_WORDS;
end;

-- Slot numbers are only compared, so each user's numbers are kept relative to its newest slot,
-- which is always 0. States that differ only by that numbering are stored once.
procedure renumber_slots(u: user_t);
begin
  front_end[u].slot := slot_after(front_end[u].slot);
  if region[u].state != EMPTY then region[u].slot := slot_after(region[u].slot); end;
  if region[u].fill.active then region[u].fill.slot := slot_after(region[u].fill.slot); end;
  for k: 0..QUEUE_DEPTH-1 do
    if k < queue_count then
      if queue[k].user = u then queue[k].slot := slot_after(queue[k].slot); end;
    end;
  end;
  for w: ring_t do
    if !isundefined(bank[u][w].slot) then bank[u][w].slot := slot_after(bank[u][w].slot); end;
  end;
  if entry[u].valid then entry[u].slot := slot_after(entry[u].slot); end;
  if job_pending then
    if job.user = u then job.slot := slot_after(job.slot); end;
  end;
  if readout.phase != IDLE then
    if readout.user = u then readout.slot := slot_after(readout.slot); end;
  end;
end;

-- a slot start of the user on its way from the classifier to the store
function start_pending(u: user_t): boolean;
begin
  return input_valid & input.kind = SLOT_START & input.user = u;
end;

function region_status(u: user_t): status_t;
var st: status_t;
begin
  st.complete := region[u].state = COMPLETE & !start_pending(u);
  if region[u].state = READING then
    -- a region being read offers the next slot once it has been classified
    if FAULT = 4 then
      st.held := true;
      st.slot := region[u].slot;
    elsif start_pending(u) & FAULT != 8 then
      st.held := true;
      st.slot := input.slot;
    else
      st.held := region[u].fill.active;
      if st.held then st.slot := region[u].fill.slot; else st.slot := 0; end;
    end;
  else
    st.held := region[u].state != EMPTY;
    if st.held then st.slot := region[u].slot; else st.slot := 0; end;
  end;
  return st;
end;

function status_held(u: user_t): boolean;
var st: status_t;
begin
  st := region_status(u);
  return st.held;
end;

function status_complete(u: user_t): boolean;
var st: status_t;
begin
  st := region_status(u);
  return st.complete;
end;

function status_slot(u: user_t): slot_t;
var st: status_t;
begin
  st := region_status(u);
  return st.slot;
end;

procedure remove_write(position: 0..QUEUE_DEPTH-1);
begin
  for k: 0..QUEUE_DEPTH-2 do
    if k >= position then
      queue[k] := queue[k+1];
    end;
  end;
  undefine queue[QUEUE_DEPTH-1];
  queue_count := queue_count - 1;
end;

-- The model has no banks, so a turn of one user's ring changes nothing that it checks. Each
-- ring is kept turned so that its held region, or with none its write position, is at word 0,
-- and states that differ only by such a turn are stored once.
procedure turn_ring(u: user_t);
var shift: ring_t; words: array [ring_t] of stored_t;
begin
  if region[u].state = EMPTY then
    shift := write_position[u];
  else
    shift := region[u].base;
  end;
  if shift != 0 then
    for w: ring_t do
      if isundefined(bank[u][w].slot) then
        undefine words[w];
      else
        words[w] := bank[u][w];
      end;
    end;
    for w: ring_t do
      if isundefined(words[ring_word(shift, w)].slot) then
        undefine bank[u][w];
      else
        bank[u][w] := words[ring_word(shift, w)];
      end;
    end;
    write_position[u] := ring_offset(write_position[u], shift);
    if region[u].state != EMPTY then
      region[u].base := ring_offset(region[u].base, shift);
    end;
    if region[u].fill.active then
      region[u].fill.base := ring_offset(region[u].fill.base, shift);
    end;
    for k: 0..QUEUE_DEPTH-1 do
      if k < queue_count then
        if queue[k].user = u then queue[k].word := ring_offset(queue[k].word, shift); end;
      end;
    end;
  end;
end;

-- a discarded slot takes its queued writes with it
procedure kill_writes(u: user_t);
var k: 0..QUEUE_DEPTH;
begin
  if FAULT != 3 then
    k := 0;
    while k < queue_count do
      if queue[k].user = u then
        remove_write(k);
      else
        k := k + 1;
      end;
    end;
  end;
end;

procedure forget_words(u: user_t);
begin
  for w: ring_t do undefine bank[u][w]; end;
end;

-- words of the open slot written so far
procedure forget_fill(u: user_t; keep: boolean);
begin
  for w: ring_t do
    if (ring_offset(w, region[u].fill.base) < region[u].fill.written) != keep then
      undefine bank[u][w];
    end;
  end;
end;

procedure close_fill(u: user_t);
begin
  undefine region[u].fill;
  region[u].fill.active := false;
end;

procedure try_complete(u: user_t);
begin
  if region[u].state = FILLING & region[u].fill.ended
     & region[u].fill.written = region[u].fill.taken then
    region[u].state := COMPLETE;
    region[u].count := region[u].fill.taken;
    close_fill(u);
  end;
end;

procedure discard_fill(u: user_t);
begin
  kill_writes(u);
  if region[u].state = READING then
    forget_fill(u, false);
  else
    forget_words(u);
    region[u].state := EMPTY;
    undefine region[u].slot;
    undefine region[u].base;
    undefine region[u].count;
  end;
  close_fill(u);
end;

-- a write onto word d of the region being read waits until the second pass has passed d
function write_waits(w: write_t): boolean;
var r: region_t; offset: ring_t;
begin
  r := region[w.user];
  if r.state != READING | FAULT = 2 then return false; end;
  if FAULT = 11 then
    offset := w.index;
  else
    offset := ring_offset(w.word, r.base);
  end;
  if offset >= r.count then return false; end;
  return !(readout.phase = PASS2 & readout.position > offset);
end;

-- a merged second pass also reads the csi part-2 words from the split on
function in_pass(i: index_t): boolean;
begin
  if readout.phase = PASS1 then return readout.csi2[i]; end;
  return !readout.csi2[i] | i >= readout.split;
end;

-- first csi part-2 word of the job from a given index on, or CANDIDATES
function next_csi2(start: count_t): count_t;
begin
  for i: index_t do
    if i >= start & i < readout.count & readout.csi2[i] then return i; end;
  end;
  return CANDIDATES;
end;

-- a later slot of the job's user has been classified
function later_slot(u: user_t): boolean;
begin
  return region[u].fill.active | start_pending(u);
end;

startstate
begin
  for u: user_t do
    front_end[u].in_slot := false;
    front_end[u].slot := SLOTS-1;
    region[u].state := EMPTY;
    close_fill(u);
    write_position[u] := 0;
    entry[u].valid := false;
  end;
  input_valid := false;
  queue_count := 0;
  readout.phase := IDLE;
  busy := false;
  decoders_quiet := false;
  job_pending := false;
  done_pending := false;
end;

-- front end
ruleset u: user_t do
  rule "slot start"
    !front_end[u].in_slot & !input_valid
  ==>
  var w: input_word_t;
  begin
    front_end[u].in_slot := true;
    front_end[u].slot := slot_after(front_end[u].slot);
    if front_end[u].slot != 0 then renumber_slots(u); end;
    front_end[u].sent := 0;
    w.kind := SLOT_START;
    w.user := u;
    w.slot := front_end[u].slot;
    input := w;
    input_valid := true;
  end;

  rule "candidate"
    front_end[u].in_slot & front_end[u].sent < CANDIDATES & !input_valid
  ==>
  var w: input_word_t;
  begin
    w.kind := CANDIDATE;
    w.user := u;
    w.slot := front_end[u].slot;
    w.index := front_end[u].sent;
    front_end[u].sent := front_end[u].sent + 1;
    input := w;
    input_valid := true;
  end;

  ruleset good: boolean do
    rule "slot end"
      front_end[u].in_slot & !input_valid
    ==>
    var w: input_word_t;
    begin
      if good then w.kind := SLOT_END_GOOD; else w.kind := SLOT_END_BAD; end;
      w.user := u;
      w.slot := front_end[u].slot;
      front_end[u].in_slot := false;
      undefine front_end[u].sent;
      input := w;
      input_valid := true;
    end;
  end;
end;

-- store input, in arrival order
rule "take slot start"
  input_valid & input.kind = SLOT_START
==>
var u: user_t; s: slot_t; keep: boolean;
begin
  u := input.user;
  s := input.slot;
  input_valid := false;
  undefine input;
  assert !region[u].fill.active | region[u].fill.ended "slot start while the previous slot is open";

  -- a held region that no job has claimed is discarded
  if region[u].state = FILLING | region[u].state = COMPLETE then
    kill_writes(u);
    forget_words(u);
    region[u].state := EMPTY;
    undefine region[u].slot;
    undefine region[u].base;
    undefine region[u].count;
    close_fill(u);
  end;

  -- an ended slot behind the readout is discarded by the slot after it
  keep := FAULT = 7 & region[u].state = READING & region[u].fill.active;
  if region[u].state = READING & region[u].fill.active & !keep then
    discard_fill(u);
  end;

  region[u].fill.active := true;
  region[u].fill.slot := s;
  region[u].fill.ended := false;
  if !keep then
    region[u].fill.base := write_position[u];
    region[u].fill.taken := 0;
    region[u].fill.written := 0;
  end;
  if region[u].state = EMPTY then
    region[u].state := FILLING;
    region[u].slot := s;
    region[u].base := region[u].fill.base;
  end;
  turn_ring(u);
end;

rule "take candidate"
  input_valid & input.kind = CANDIDATE & queue_count < QUEUE_DEPTH
==>
var w: input_word_t; u: user_t;
begin
  w := input;
  u := w.user;
  input_valid := false;
  undefine input;
  assert region[u].fill.active & !region[u].fill.ended & region[u].fill.slot = w.slot
    "candidate without an open slot";
  assert region[u].fill.taken = w.index "candidate out of order";
  region[u].fill.taken := region[u].fill.taken + 1;
  queue[queue_count].user := u;
  queue[queue_count].slot := w.slot;
  queue[queue_count].index := w.index;
  queue[queue_count].word := ring_word(region[u].fill.base, w.index);
  queue_count := queue_count + 1;
  write_position[u] := ring_word(write_position[u], 1);
end;

rule "take slot end"
  input_valid & (input.kind = SLOT_END_GOOD | input.kind = SLOT_END_BAD)
==>
var w: input_word_t; u: user_t;
begin
  w := input;
  u := w.user;
  input_valid := false;
  undefine input;
  assert region[u].fill.active & !region[u].fill.ended & region[u].fill.slot = w.slot
    "slot end without an open slot";
  if w.kind = SLOT_END_BAD then
    discard_fill(u);
    turn_ring(u);
  else
    region[u].fill.ended := true;
    try_complete(u);
  end;
end;

-- write queue to the banks
-- with the later change another user's write can go ahead of an oldest write that an urgent
-- read refuses, and a write held for the readout makes no request that could be refused
ruleset k: 0..QUEUE_DEPTH-1 do
  rule "write reaches bank"
    k < queue_count
    & (k = 0
       | (ECO & readout.phase != IDLE & readout.urgent & !write_waits(queue[0])
          & (queue[0].user != queue[k].user | FAULT = 1))
       | (FAULT = 12 & queue[0].user = queue[k].user & write_waits(queue[0])))
    & !write_waits(queue[k])
  ==>
  var w: write_t; u: user_t; offset: ring_t;
  begin
    w := queue[k];
    u := w.user;
    assert region[u].fill.active & region[u].fill.slot = w.slot
      "write for a slot the region does not hold";
    assert region[u].fill.written = w.index "written candidates are not a prefix";
    if region[u].state = READING then
      offset := ring_offset(w.word, region[u].base);
      if offset < region[u].count then
        assert readout.user = u & readout.phase = PASS2 & readout.position > offset
          "write over a word the readout has not passed";
        assert readout.read[offset] "write over a word not yet read";
      end;
    end;
    bank[u][w.word].slot := w.slot;
    bank[u][w.word].index := w.index;
    region[u].fill.written := region[u].fill.written + 1;
    remove_write(k);
    try_complete(u);
  end;
end;

-- part-1 results
ruleset u: user_t; s: slot_t do
  rule "part-1 result"
    !decoders_quiet
  ==>
  begin
    if !entry[u].valid then
      if status_held(u) & status_slot(u) = s then
        entry[u].valid := true;
        entry[u].slot := s;
      else
        -- an open slot that a newer slot start is about to discard may lose its result
        assert !(region[u].fill.active & region[u].fill.slot = s & !start_pending(u))
          "result for the open slot dropped";
        assert !(region[u].state = READING & start_pending(u) & input.slot = s)
          "result for the next slot dropped during a readout";
      end;
    end;
  end;
end;

-- progress must not depend on a result that never comes
rule "decoders stop"
  !decoders_quiet
==>
begin
  decoders_quiet := true;
end;

-- scheduler
-- a failed part 1 is a job with no csi part-2 word, so it is not a separate case here
-- with the later change every job is urgent, which keeps the run within its time limit, and a
-- job that is not urgent follows the base rule
ruleset u: user_t; urgent: boolean do
  rule "issue job"
    entry[u].valid & !busy & !job_pending & urgent = ECO
    & (status_complete(u) | (FAULT = 5 & status_held(u))) & status_slot(u) = entry[u].slot
  ==>
  begin
    job_pending := true;
    job.user := u;
    job.slot := entry[u].slot;
    job.urgent := urgent;
    entry[u].valid := false;
    undefine entry[u].slot;
    busy := true;
  end;
end;

ruleset u: user_t do
  rule "remove stale entry"
    entry[u].valid
    & (!status_held(u) | status_slot(u) != entry[u].slot)
  ==>
  begin
    entry[u].valid := false;
    undefine entry[u].slot;
  end;
end;

rule "job done arrives"
  done_pending
==>
begin
  assert busy "job done while no job runs";
  busy := false;
  done_pending := false;
end;

-- readout
ruleset c0: boolean; c1: boolean do
  rule "slice takes job"
    job_pending
  ==>
  var u: user_t;
  begin
    u := job.user;
    assert readout.phase = IDLE "job while the readout runs";
    if (region[u].state = COMPLETE | (FAULT = 5 & region[u].state = FILLING))
       & region[u].slot = job.slot & (!start_pending(u) | FAULT = 9) then
      assert front_end[u].slot = job.slot "job copies another slot's configuration";
      if region[u].state = FILLING then
        region[u].count := region[u].fill.taken;
      end;
      readout.count := region[u].count;
      region[u].state := READING;
      readout.user := u;
      readout.slot := job.slot;
      readout.urgent := job.urgent;
      readout.csi2[0] := c0;
      readout.csi2[1] := c1;
      for i: index_t do readout.read[i] := false; end;
      readout.position := 0;
      readout.split := CANDIDATES;
      readout.phase := PASS1;
    else
      assert !done_pending "second job done";
      done_pending := true;
    end;
    job_pending := false;
    undefine job;
  end;
end;

rule "readout step"
  readout.phase != IDLE & readout.position < readout.count
  & (FAULT != 6 | queue_count = 0)
==>
var u: user_t; i: index_t; w: ring_t;
begin
  u := readout.user;
  i := readout.position;
  if in_pass(i) then
    assert region[u].state = READING & region[u].slot = readout.slot "read of a region not owned";
    w := ring_word(region[u].base, i);
    assert !isundefined(bank[u][w].slot) "read before the write reached the bank";
    assert bank[u][w].slot = readout.slot "read returned another slot's word";
    assert bank[u][w].index = i "read returned another candidate";
    assert !readout.read[i] "word read twice";
    readout.read[i] := true;
  end;
  readout.position := readout.position + 1;

  -- the split is kept as the next csi part-2 word still to read, so a merged pass that has
  -- read its last one is the same state as a plain second pass
  if readout.phase = PASS2 & readout.split < readout.position then
    readout.split := next_csi2(readout.position);
  end;
end;

rule "first pass ends"
  readout.phase = PASS1 & readout.position = readout.count
==>
begin
  readout.phase := PASS2;
  readout.position := 0;
end;

-- the split is the first word that the first pass has not passed
rule "passes merge"
  readout.phase = PASS1 & next_csi2(readout.position) < CANDIDATES & later_slot(readout.user)
==>
begin
  readout.phase := PASS2;
  if FAULT = 10 & readout.position > 0 then
    readout.split := next_csi2(readout.position - 1);
  else
    readout.split := next_csi2(readout.position);
  end;
  readout.position := 0;
end;

rule "second pass ends"
  readout.phase = PASS2 & readout.position = readout.count
==>
var u: user_t;
begin
  u := readout.user;
  for i: index_t do
    assert (i < readout.count) = readout.read[i] "a held word was not read";
  end;
  assert !done_pending "second job done";
  done_pending := true;
  if region[u].fill.active then
    forget_fill(u, true);
    region[u].state := FILLING;
    region[u].slot := region[u].fill.slot;
    region[u].base := region[u].fill.base;
    undefine region[u].count;
    try_complete(u);
  else
    forget_words(u);
    region[u].state := EMPTY;
    undefine region[u].slot;
    undefine region[u].base;
    undefine region[u].count;
  end;
  turn_ring(u);
  undefine readout;
  readout.phase := IDLE;
end;

-- properties
invariant "one region per readout"
  readout.phase = IDLE
  | (region[readout.user].state = READING & region[readout.user].slot = readout.slot);

invariant "reading only under a job"
  forall u: user_t do
    region[u].state = READING -> (readout.phase != IDLE & readout.user = u)
  end;

invariant "a complete region holds every candidate"
  forall u: user_t do
    region[u].state = COMPLETE ->
      forall w: ring_t do
        (ring_offset(w, region[u].base) < region[u].count) = !isundefined(bank[u][w].slot)
        & (ring_offset(w, region[u].base) < region[u].count ->
             bank[u][w].slot = region[u].slot
             & bank[u][w].index = ring_offset(w, region[u].base))
      end
  end;

invariant "scheduler busy matches the slice"
  (readout.phase != IDLE | job_pending | done_pending) = busy;

-- every job ends, the queue drains and the input moves
liveness "the slice can return to idle"
  !busy & queue_count = 0 & !input_valid;
