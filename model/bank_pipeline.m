-- configuration
-- FAULT selects a deliberately wrong variant for make faults, and make model keeps it at 0
const
  ECO: false;
  FAULT: 0;

-- sizes
const
  USERS: 2;
  BANKS: 2;
  CANDIDATES: 3;
  RING_WORDS: 4;
  SLOTS: 2;
  QUEUE_DEPTH: 4;
  BUFFER_DEPTH: 3;
  LOSS_LIMIT: 3;

type
  user_t: scalarset(USERS);
  slot_t: 0..SLOTS-1;
  index_t: 0..CANDIDATES-1;
  count_t: 0..CANDIDATES;
  ring_t: 0..RING_WORDS-1;
  bank_t: 0..BANKS-1;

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

  input_kind_t: enum {SLOT_START, CANDIDATE, SLOT_END_GOOD, SLOT_END_BAD};

  input_word_t: record
    kind: input_kind_t;
    user: user_t;
    slot: slot_t;
    index: index_t;
  end;

  word_t: record
    index: index_t;
    csi2: boolean;
    sealed: boolean;
    last: boolean;
  end;

  job_t: record
    user: user_t;
    urgent: boolean;
    csi2: array [index_t] of boolean;
  end;

  readout_phase_t: enum {IDLE, START, PASS1, PASS2, DRAIN};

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
    last_uci: count_t;
    last_data: count_t;
    delivered: count_t;
  end;

var
  front_end: array [user_t] of front_end_t;
  offer_valid: boolean;
  offer: input_word_t;

  queue_count: 0..QUEUE_DEPTH;
  queue: array [0..QUEUE_DEPTH-1] of write_t;

  region: array [user_t] of region_t;
  write_position: array [user_t] of ring_t;
  bank: array [user_t] of array [ring_t] of stored_t;

  readout: readout_t;
  buffer_count: 0..BUFFER_DEPTH;
  buffer: array [0..BUFFER_DEPTH-1] of word_t;

  job_valid: boolean;
  job: job_t;

  loss_count: 0..LOSS_LIMIT;
  oldest_wait: 0..LOSS_LIMIT+1;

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

function bank_of(word: ring_t): bank_t;
begin
  return word % BANKS;
end;

-- ring word of the job's word i
function read_address(i: index_t): ring_t;
begin
  if FAULT = 13 then return i; end;
  return ring_word(region[readout.user].base, i);
end;

-- a merged second pass also reads the csi part-2 words from the split on
function in_pass(i: index_t): boolean;
begin
  if readout.phase = PASS1 then return readout.csi2[i]; end;
  if FAULT = 9 then return !readout.csi2[i] | i > readout.split; end;
  return !readout.csi2[i] | i >= readout.split;
end;

-- output of a word that the running pass reads
function word_kind(i: index_t): boolean;
begin
  return readout.csi2[i] & (readout.phase = PASS1 | i >= readout.split);
end;

-- next word of the running pass, or CANDIDATES when it has none
function next_word(): count_t;
begin
  for i: index_t do
    if i >= readout.position & i < readout.count & in_pass(i) then return i; end;
  end;
  return CANDIDATES;
end;

-- first word of a kind from a given index on, or CANDIDATES when the job has none
function next_of_kind(start: count_t; csi2: boolean): count_t;
begin
  for i: index_t do
    if i >= start & i < readout.count & readout.csi2[i] = csi2 then return i; end;
  end;
  return CANDIDATES;
end;

-- a later slot of the job's user ends the first pass while csi part-2 words are left
function merge_possible(): boolean;
begin
  return readout.phase = PASS1 & region[readout.user].fill.active & next_word() < CANDIDATES;
end;

-- a write onto word d of the region being read waits until the second pass has passed d
function write_waits(w: write_t): boolean;
var r: region_t; offset: -RING_WORDS..RING_WORDS;
begin
  r := region[w.user];
  if r.state != READING then return false; end;
  if FAULT = 11 then
    offset := w.word - r.base;
    if offset < 0 then return false; end;
  else
    offset := ring_offset(w.word, r.base);
  end;
  if offset >= r.count then return false; end;
  if readout.phase != PASS2 then return true; end;
  if FAULT = 2 then return readout.position < offset; end;
  return readout.position <= offset;
end;

function write_bank(w: write_t): bank_t;
begin
  if FAULT = 12 then return bank_of(w.index); end;
  return bank_of(w.word);
end;

procedure remove_write(position: 0..QUEUE_DEPTH-1);
begin
  for k: 0..QUEUE_DEPTH-2 do
    if k >= position then queue[k] := queue[k+1]; end;
  end;
  undefine queue[QUEUE_DEPTH-1];
  queue_count := queue_count - 1;
end;

-- a discarded slot takes its queued writes with it
procedure kill_writes(u: user_t);
var k: 0..QUEUE_DEPTH;
begin
  if FAULT != 3 then
    k := 0;
    while k < queue_count do
      if queue[k].user = u then remove_write(k); else k := k + 1; end;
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

procedure empty_region(u: user_t);
begin
  region[u].state := EMPTY;
  undefine region[u].slot;
  undefine region[u].base;
  undefine region[u].count;
end;

procedure try_complete(u: user_t);
begin
  if region[u].state = FILLING & region[u].fill.ended
     & (region[u].fill.written = region[u].fill.taken | FAULT = 5) then
    region[u].state := COMPLETE;
    region[u].count := region[u].fill.taken;
    close_fill(u);
  end;
end;

procedure write_word(w: write_t);
var u: user_t; offset: ring_t;
begin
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
end;

procedure read_word(i: index_t);
var u: user_t; w: ring_t;
begin
  u := readout.user;
  w := read_address(i);
  assert region[u].state = READING & region[u].slot = readout.slot "read of a region not owned";
  assert !isundefined(bank[u][w].slot) "read before the write reached the bank";
  assert bank[u][w].slot = readout.slot "read returned another slot's word";
  assert bank[u][w].index = i "read returned another candidate";
  assert !readout.read[i] "word read twice";
  readout.read[i] := true;
  buffer[buffer_count].index := i;
  buffer[buffer_count].csi2 := word_kind(i);
  buffer[buffer_count].sealed := false;
  buffer[buffer_count].last := false;
  buffer_count := buffer_count + 1;
end;

-- the walk has found the next word of a kind, or the pass has ended
procedure seal_words(csi2: boolean; any: boolean; last: boolean);
begin
  for e: 0..BUFFER_DEPTH-1 do
    if e < buffer_count then
      if !buffer[e].sealed & (any | buffer[e].csi2 = csi2) then
        buffer[e].sealed := true;
        buffer[e].last := last;
      end;
    end;
  end;
end;

procedure send_word(e: 0..BUFFER_DEPTH-1);
var w: word_t;
begin
  w := buffer[e];
  assert w.csi2 = readout.csi2[w.index] "word sent to the wrong output";
  if w.csi2 then
    assert w.index = next_of_kind(readout.last_uci, true) "csi part 2 out of order";
    readout.last_uci := w.index + 1;
  else
    assert w.index = next_of_kind(readout.last_data, false) "held ul-sch out of order";
    readout.last_data := w.index + 1;
  end;
  assert w.last = (next_of_kind(w.index + 1, w.csi2) = CANDIDATES) "end bit on the wrong word";
  readout.delivered := readout.delivered + 1;
  for k: 0..BUFFER_DEPTH-2 do
    if k >= e then buffer[k] := buffer[k+1]; end;
  end;
  undefine buffer[BUFFER_DEPTH-1];
  buffer_count := buffer_count - 1;
end;

procedure take_input(w: input_word_t);
var u: user_t;
begin
  u := w.user;
  switch w.kind
  case SLOT_START:
    assert !region[u].fill.active | region[u].fill.ended "slot start while the previous slot is open";
    if region[u].state = FILLING | region[u].state = COMPLETE then
      kill_writes(u);
      forget_words(u);
      empty_region(u);
      close_fill(u);
    end;
    -- an ended slot behind the readout is discarded by the slot after it
    if region[u].state = READING & region[u].fill.active & FAULT != 8 then
      kill_writes(u);
      forget_fill(u, false);
      close_fill(u);
    end;
    region[u].fill.active := true;
    region[u].fill.slot := w.slot;
    region[u].fill.base := write_position[u];
    region[u].fill.taken := 0;
    region[u].fill.written := 0;
    region[u].fill.ended := false;
    if region[u].state = EMPTY then
      region[u].state := FILLING;
      region[u].slot := w.slot;
      region[u].base := write_position[u];
    end;
  case CANDIDATE:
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
  case SLOT_END_GOOD:
    assert region[u].fill.active & !region[u].fill.ended & region[u].fill.slot = w.slot
      "slot end without an open slot";
    region[u].fill.ended := true;
  case SLOT_END_BAD:
    assert region[u].fill.active & !region[u].fill.ended & region[u].fill.slot = w.slot
      "slot end without an open slot";
    kill_writes(u);
    if region[u].state = READING then
      forget_fill(u, false);
    else
      forget_words(u);
      empty_region(u);
    end;
    close_fill(u);
  end;
end;

-- front end choices: start, candidate, good end and bad end
function offer_legal(u: user_t; kind: 0..3): boolean;
begin
  if kind = 0 then return !front_end[u].in_slot; end;
  if kind = 1 then return front_end[u].in_slot & front_end[u].sent < CANDIDATES; end;
  return front_end[u].in_slot;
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
  if readout.phase != IDLE then
    if readout.user = u then readout.slot := slot_after(readout.slot); end;
  end;
end;

procedure turn_ring(u: user_t; shift: ring_t);
var words: array [ring_t] of stored_t;
begin
  for w: ring_t do
    if isundefined(bank[u][w].slot) then undefine words[w]; else words[w] := bank[u][w]; end;
  end;
  for w: ring_t do
    if isundefined(words[ring_word(shift, w)].slot) then
      undefine bank[u][w];
    else
      bank[u][w] := words[ring_word(shift, w)];
    end;
  end;
  write_position[u] := ring_offset(write_position[u], shift);
  if region[u].state != EMPTY then region[u].base := ring_offset(region[u].base, shift); end;
  if region[u].fill.active then
    region[u].fill.base := ring_offset(region[u].fill.base, shift);
  end;
  for k: 0..QUEUE_DEPTH-1 do
    if k < queue_count then
      if queue[k].user = u then queue[k].word := ring_offset(queue[k].word, shift); end;
    end;
  end;
end;

function ring_start(u: user_t): ring_t;
begin
  if region[u].state = EMPTY then return write_position[u]; end;
  return region[u].base;
end;

-- A bank is the parity of its ring word, so a turn of one user's ring by two words, or of every
-- ring by one word, which swaps the two banks, changes nothing that the model checks. Each ring
-- is turned so that its held region, or with none its write position, starts at word 0 or 1,
-- and the first user's at word 0. Variants 11 to 13 depend on where a ring starts and keep
-- their rings as they are.
procedure turn_rings();
var first: boolean;
begin
  if FAULT < 11 | FAULT > 13 then
    for u: user_t do
      if ring_start(u) >= BANKS then turn_ring(u, BANKS); end;
    end;
    first := true;
    for u: user_t do
      if first & ring_start(u) % BANKS = 1 then
        for v: user_t do turn_ring(v, 1); end;
        for v: user_t do
          if ring_start(v) >= BANKS then turn_ring(v, BANKS); end;
        end;
      end;
      first := false;
    end;
  end;
end;

procedure make_offer(u: user_t; kind: 0..3);
begin
  offer_valid := true;
  offer.user := u;
  if kind = 0 then
    front_end[u].in_slot := true;
    front_end[u].slot := slot_after(front_end[u].slot);
    if front_end[u].slot != 0 then renumber_slots(u); end;
    front_end[u].sent := 0;
    offer.kind := SLOT_START;
  elsif kind = 1 then
    offer.kind := CANDIDATE;
    offer.index := front_end[u].sent;
    front_end[u].sent := front_end[u].sent + 1;
  else
    if kind = 2 then offer.kind := SLOT_END_GOOD; else offer.kind := SLOT_END_BAD; end;
    front_end[u].in_slot := false;
    undefine front_end[u].sent;
  end;
  offer.slot := front_end[u].slot;
end;

startstate
begin
  for u: user_t do
    front_end[u].in_slot := false;
    front_end[u].slot := SLOTS-1;
    region[u].state := EMPTY;
    close_fill(u);
    write_position[u] := 0;
  end;
  offer_valid := false;
  queue_count := 0;
  readout.phase := IDLE;
  buffer_count := 0;
  job_valid := false;
  loss_count := 0;
  oldest_wait := 0;
end;

-- inputs of the next cycle
ruleset u: user_t; kind: 0..3 do
  rule "front end offers"
    !offer_valid & offer_legal(u, kind)
  ==>
  begin
    make_offer(u, kind);
  end;
end;

-- user, urgency and csi part-2 set of a new job
ruleset u: user_t; urgent: boolean; set: 0..7 do
  rule "scheduler issues"
    !job_valid & (ECO | !urgent) & readout.phase = IDLE & region[u].state = COMPLETE
  ==>
  begin
    job_valid := true;
    job.user := u;
    job.urgent := urgent;
    for i: index_t do job.csi2[i] := (set >> i) % 2 = 1; end;
  end;
end;

ruleset uci_ready: boolean; data_free: boolean; merge: boolean do
  rule "cycle"
    !merge | merge_possible()
  ==>
  var
    w0_request: boolean; w1_request: boolean; read_request: boolean;
    w0_grant: boolean; w1_grant: boolean; read_grant: boolean;
    w0_bank: bank_t; w1_bank: bank_t; read_bank: bank_t;
    w0: write_t; w1: write_t;
    next: count_t;
    pick: 0..BUFFER_DEPTH;
    leaving: boolean;
    phase: readout_phase_t;
    u: user_t;
    take: boolean;
    queue_full: boolean;
  begin
    phase := readout.phase;
    queue_full := queue_count = QUEUE_DEPTH;

    -- requests
    w0_request := queue_count >= 1;
    if w0_request then
      w0 := queue[0];
      w0_request := !write_waits(w0);
      w0_bank := write_bank(w0);
    end;
    w1_request := queue_count >= 2;
    if w1_request then
      w1 := queue[1];
      w1_request := !write_waits(w1);
      w1_bank := write_bank(w1);
    end;

    -- oldest finished word, held back by an older word of its own kind
    -- a word's data arrives in the cycle after its grant, never after its seal, so only the
    -- seal is kept
    pick := BUFFER_DEPTH;
    for e: 0..BUFFER_DEPTH-1 do
      if e < buffer_count & (pick = BUFFER_DEPTH | FAULT = 6) then
        if buffer[e].sealed then pick := e; end;
      end;
    end;
    leaving := false;
    if pick < BUFFER_DEPTH then
      leaving := true;
      for f: 0..BUFFER_DEPTH-1 do
        if f < pick & FAULT != 6 then
          if buffer[f].csi2 = buffer[pick].csi2 then leaving := false; end;
        end;
      end;
      if buffer[pick].csi2 then
        leaving := leaving & uci_ready;
      else
        leaving := leaving & data_free;
      end;
    end;

    next := CANDIDATES;
    read_request := false;
    if phase = PASS1 | phase = PASS2 then
      next := next_word();
      read_request := next < CANDIDATES & buffer_count < BUFFER_DEPTH;
      if FAULT = 4 & queue_count > 0 then read_request := false; end;
      if read_request then read_bank := bank_of(read_address(next)); end;
    end;

    -- arbiter
    w0_grant := w0_request;
    if ECO & read_request & w0_request & readout.urgent & w0_bank = read_bank
       & loss_count < LOSS_LIMIT then
      w0_grant := false;
    end;
    w1_grant := w1_request & !(w0_grant & w0_bank = w1_bank);
    if ECO & read_request & w1_grant & readout.urgent & w1_bank = read_bank then
      w1_grant := false;
    end;
    -- a user's second write never passes its oldest write, also one held for the readout,
    -- because with the ring a later candidate can fall outside the held region
    if w1_grant & !w0_grant & w0.user = w1.user & !(FAULT = 1 & w0_request) then
      w1_grant := false;
    end;
    read_grant := read_request
      & !(w0_grant & w0_bank = read_bank) & !(w1_grant & w1_bank = read_bank);

    -- one access per bank, by the bank of the word's ring address
    if w0_grant & w1_grant then
      assert bank_of(w0.word) != bank_of(w1.word) "two accesses on one bank";
    end;
    if w0_grant & read_grant then
      assert bank_of(w0.word) != read_bank "two accesses on one bank";
    end;
    if w1_grant & read_grant then
      assert bank_of(w1.word) != read_bank "two accesses on one bank";
    end;

    if w0_request & !w0_grant then
      oldest_wait := oldest_wait + 1;
      assert oldest_wait <= LOSS_LIMIT "oldest write waits too long for the read";
      if !ECO then error "oldest write lost its bank"; end;
      loss_count := loss_count + 1;
    else
      oldest_wait := 0;
      loss_count := 0;
    end;

    -- banks
    if w0_grant then write_word(w0); end;
    if w1_grant then write_word(w1); end;
    if w1_grant then remove_write(1); end;
    if w0_grant then remove_write(0); end;

    -- read buffer and outputs
    if leaving then send_word(pick); end;
    if phase = PASS1 | phase = PASS2 then
      if next = CANDIDATES then
        seal_words(false, true, true);
      else
        seal_words(word_kind(next), FAULT = 10, false);
      end;
    end;
    if read_grant then
      read_word(next);
      readout.position := next + 1;
    end;

    -- the split is kept as the next csi part-2 word still to read, so a merged pass that has
    -- read its last one is the same state as a plain second pass
    if phase = PASS2 & readout.split < readout.position then
      readout.split := next_of_kind(readout.position, true);
    end;

    -- readout passes
    if phase = PASS1 & next = CANDIDATES then
      readout.phase := PASS2;
      if FAULT != 7 then readout.position := 0; end;
    -- a grant for the last csi part-2 word ends the first pass without a merge
    elsif phase = PASS1 & merge & !(read_grant & next_of_kind(next + 1, true) = CANDIDATES) then
      readout.phase := PASS2;
      readout.split := next_of_kind(readout.position, true);
      readout.position := 0;
    elsif phase = PASS2 & next = CANDIDATES then
      for i: index_t do
        assert (i < readout.count) = readout.read[i] "a held word was not read";
      end;
      readout.phase := DRAIN;
      u := readout.user;
      if region[u].fill.active then
        forget_fill(u, true);
        region[u].state := FILLING;
        region[u].slot := region[u].fill.slot;
        region[u].base := region[u].fill.base;
        undefine region[u].count;
      else
        forget_words(u);
        empty_region(u);
      end;
    elsif phase = DRAIN & buffer_count = 0 then
      assert readout.delivered = readout.count "a held word did not reach its output";
      undefine readout;
      readout.phase := IDLE;
    elsif phase = START then
      readout.phase := PASS1;
    end;

    -- a job claims its region before a slot start of the same cycle
    if job_valid then
      u := job.user;
      region[u].state := READING;
      readout.phase := START;
      readout.user := u;
      readout.slot := region[u].slot;
      readout.urgent := job.urgent;
      readout.csi2 := job.csi2;
      for i: index_t do readout.read[i] := false; end;
      readout.count := region[u].count;
      readout.position := 0;
      readout.split := CANDIDATES;
      readout.last_uci := 0;
      readout.last_data := 0;
      readout.delivered := 0;
      job_valid := false;
      undefine job;
    end;

    -- input stage
    if offer_valid then
      take := !queue_full;
      if take then
        take_input(offer);
        offer_valid := false;
        undefine offer;
      end;
    end;

    for v: user_t do try_complete(v); end;
    turn_rings();
  end;
end;

-- properties
invariant "reading only under a job"
  forall u: user_t do
    region[u].state = READING ->
      (readout.user = u & readout.phase != IDLE & readout.phase != DRAIN)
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

invariant "written candidates form a prefix"
  forall u: user_t do
    region[u].fill.active ->
      forall i: index_t do
        (i < region[u].fill.written ->
           bank[u][ring_word(region[u].fill.base, i)].slot = region[u].fill.slot
           & bank[u][ring_word(region[u].fill.base, i)].index = i)
      end
  end;

-- every job ends, the queue drains and the input moves
liveness "the slice can return to idle"
  readout.phase = IDLE & queue_count = 0 & !offer_valid;
