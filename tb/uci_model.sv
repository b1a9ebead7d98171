package uci_model;

  import uci_pkg::*;

  localparam int REGISTER_WORDS = 9;
  localparam int COUNTER_MAX = 65535;
  localparam int JOB_FLIGHT = 9;

  typedef enum int {
    REGION_EMPTY,
    REGION_FILLING,
    REGION_COMPLETE,
    REGION_READING
  } region_state_t;

  typedef struct packed {
    logic [63:0] data;
    logic [27:0] tag;
  } word_t;

  typedef struct packed {
    logic [3:0]  symbol;
    logic [11:0] ordinal;
    logic [3:0]  ranks;
    logic [63:0] data;
    logic [7:0]  y_llr;
  } candidate_t;

  typedef struct packed {
    logic [5:0]  user;
    logic [3:0]  symbol;
    logic [11:0] subcarrier;
    logic        last;
    logic [63:0] data;
    logic [15:0] gap;
  } re_t;

  // placement flags of one RE
  localparam byte FLAG_ACK  = 8'h01;
  localparam byte FLAG_RVD  = 8'h02;
  localparam byte FLAG_ACKP = 8'h04;
  localparam byte FLAG_CSI1 = 8'h08;

  function automatic logic [27:0] uci_tag(int user, int kind, int symbol, int position,
                                          int slot, bit urgent, bit last);
    logic [27:0] tag;
    tag = '0;
    tag[5:0] = user[5:0];
    tag[7:6] = kind[1:0];
    tag[11:8] = symbol[3:0];
    tag[23:12] = position[11:0];
    tag[25:24] = slot[1:0];
    tag[26] = urgent;
    tag[27] = last;
    return tag;
  endfunction

  function automatic logic [27:0] data_tag(int user, int symbol, int position, bit held, bit last);
    logic [27:0] tag;
    tag = '0;
    tag[5:0] = user[5:0];
    tag[9:6] = symbol[3:0];
    tag[21:10] = position[11:0];
    tag[22] = held;
    tag[23] = last;
    return tag;
  endfunction

  function automatic logic [7:0] flip(logic [7:0] llr, bit negate);
    if (!negate) return llr;
    if (llr == 8'h80) return 8'h7F;
    return -llr;
  endfunction

  // xorshift, so that runs repeat whatever the simulator does with $urandom
  class random_source;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h1234_5678_9ABC_DEF1;
      if (state == 0) state = 1;
      void'(next());
    endfunction

    function longint unsigned next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int range(int low, int high);
      longint unsigned span;
      span = longint'(high - low + 1);
      return low + int'(next() % span);
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function logic [63:0] word();
      return next();
    endfunction
  endclass

  class user_config;
    bit [31:0] regs[REGISTER_WORDS];

    function new();
      foreach (regs[i]) regs[i] = 0;
    endfunction

    function user_config copy();
      user_config other;
      other = new();
      other.regs = regs;
      return other;
    endfunction

    static function bit [31:0] mask(int word);
      case (word)
        0: return 32'h00FF_FFFF;
        1: return 32'h0000_3FFF;
        2: return 32'h03FF_FFFF;
        3: return 32'h1FFF_1FFF;
        4: return 32'h0003_1FFF;
        5: return 32'h00FF_FFFF;
        6: return 32'h000F_1FFF;
        7: return 32'h07FF_07FF;
        8: return 32'h07FF_07FF;
        default: return 32'h0;
      endcase
    endfunction

    function void write(int word, bit [31:0] value);
      regs[word] = value & mask(word);
    endfunction

    function bit configured();
      return regs[0][0];
    endfunction

    function int qm();
      return regs[0][4:1];
    endfunction

    function int prb();
      return regs[0][13:5];
    endfunction

    function int first_symbol();
      return regs[0][17:14];
    endfunction

    function int last_symbol();
      return regs[0][21:18];
    endfunction

    function int ack_mode();
      return regs[0][23:22];
    endfunction

    function bit [13:0] dmrs();
      return regs[1][13:0];
    endfunction

    function int rnti();
      return regs[2][15:0];
    endfunction

    function int nid();
      return regs[2][25:16];
    endfunction

    function int q_ack();
      return regs[3][12:0];
    endfunction

    function int q_rvd();
      return regs[3][28:16];
    endfunction

    function int q_csi1();
      return regs[4][12:0];
    endfunction

    function int csi1_size();
      return int'(regs[4][17:16]);
    endfunction

    function int scale();
      return regs[5][23:0];
    endfunction

    function int cap();
      return regs[6][12:0];
    endfunction

    function bit [3:0] valid_ranks();
      return regs[6][19:16];
    endfunction

    function int payload(int rank);
      bit [31:0] value;
      value = rank < 2 ? regs[7] : regs[8];
      return rank % 2 == 0 ? value[10:0] : value[26:16];
    endfunction

    function int csi2_count(int rank);
      longint product;
      longint count;
      if (!valid_ranks()[rank]) return 0;
      product = longint'(payload(rank)) * longint'(scale());
      count = (product + 4095) / 4096;
      if (count > cap()) count = cap();
      return int'(count);
    endfunction

    function void set_shape(int qm_value, int prb_value, int first, int last, int ack_size);
      regs[0] = 0;
      regs[0][0] = 1;
      regs[0][4:1] = qm_value[3:0];
      regs[0][13:5] = prb_value[8:0];
      regs[0][17:14] = first[3:0];
      regs[0][21:18] = last[3:0];
      regs[0][23:22] = ack_size[1:0];
    endfunction

    function void set_uci(int ack, int reserved, int csi1);
      regs[3] = {3'b0, reserved[12:0], 3'b0, ack[12:0]};
      regs[4] = {19'b0, csi1[12:0]};
    endfunction

    function void set_csi2(int scale_value, int cap_value, bit [3:0] valid,
                           int payload0, int payload1, int payload2, int payload3);
      regs[5] = {8'b0, scale_value[23:0]};
      regs[6] = {12'b0, valid, 3'b0, cap_value[12:0]};
      regs[7] = {5'b0, payload1[10:0], 5'b0, payload0[10:0]};
      regs[8] = {5'b0, payload3[10:0], 5'b0, payload2[10:0]};
    endfunction

    function void set_scramble(int rnti_value, int nid_value);
      regs[2] = {6'b0, nid_value[9:0], rnti_value[15:0]};
    endfunction
  endclass

  // TS 38.211 clause 5.2.1
  class gold_sequence;
    bit [30:0] x1;
    bit [30:0] x2;

    function new(int unsigned c_init);
      x1 = 31'd1;
      x2 = c_init[30:0];
      repeat (1600) step();
    endfunction

    function void step();
      bit next1;
      bit next2;
      next1 = x1[3] ^ x1[0];
      next2 = x2[3] ^ x2[2] ^ x2[1] ^ x2[0];
      x1 = {next1, x1[30:1]};
      x2 = {next2, x2[30:1]};
    endfunction

    function bit next();
      bit c;
      c = x1[0] ^ x2[0];
      step();
      return c;
    endfunction
  endclass

  // TS 38.212 clause 6.2.7 for one layer, no hopping, no PT-RS
  class placement;
    int symbols[$];
    int width;
    int ack_start;
    int ack_mode;
    byte flags[][];
    bit [3:0] ranks[][];
    int ordinal[][];
    int q_csi2[RANKS];
    int last_candidate_symbol;

    function new(user_config cfg);
      int first_dmrs;
      width = 12 * cfg.prb();
      ack_mode = cfg.ack_mode();
      first_dmrs = -1;
      for (int symbol = cfg.first_symbol(); symbol <= cfg.last_symbol() && symbol < 14; symbol++) begin
        if (cfg.dmrs()[symbol]) begin
          if (first_dmrs < 0) first_dmrs = symbol;
        end else begin
          symbols.push_back(symbol);
        end
      end
      ack_start = 0;
      if (first_dmrs >= 0) begin
        ack_start = symbols.size();
        for (int k = symbols.size() - 1; k >= 0; k--)
          if (symbols[k] > first_dmrs) ack_start = k;
      end
      flags = new[symbols.size()];
      ranks = new[symbols.size()];
      ordinal = new[symbols.size()];
      foreach (flags[k]) begin
        flags[k] = new[width];
        ranks[k] = new[width];
        ordinal[k] = new[width];
        for (int sc = 0; sc < width; sc++) begin
          flags[k][sc] = 0;
          ranks[k][sc] = 0;
        end
      end

      if (ack_mode == 3) place(0, cfg.q_ack(), ack_start, 0);
      if (ack_mode == 1 || ack_mode == 2) place(1, cfg.q_rvd(), ack_start, 0);
      place(2, cfg.q_csi1(), 0, 0);
      for (int rank = 0; rank < RANKS; rank++) begin
        q_csi2[rank] = cfg.csi2_count(rank);
        place(3, q_csi2[rank], 0, rank);
      end
      if (ack_mode == 1 || ack_mode == 2) place(4, cfg.q_ack(), ack_start, 0);

      last_candidate_symbol = -1;
      foreach (ranks[k])
        for (int sc = 0; sc < width; sc++)
          if (ranks[k][sc] != 0) last_candidate_symbol = symbols[k];

      foreach (flags[k]) begin
        int count;
        count = 0;
        for (int sc = 0; sc < width; sc++) begin
          if (available(3, k, sc)) begin
            ordinal[k][sc] = count;
            count++;
          end else begin
            ordinal[k][sc] = -1;
          end
        end
      end
    endfunction

    // step 0 HARQ-ACK, 1 reserved, 2 CSI part 1, 3 CSI part 2, 4 HARQ-ACK on reserved
    function bit available(int step, int k, int sc);
      byte f;
      f = flags[k][sc];
      case (step)
        0, 1: return 1;
        2: return (f & (FLAG_ACK | FLAG_RVD)) == 0;
        3: return (f & (FLAG_ACK | FLAG_CSI1)) == 0;
        4: return (f & FLAG_RVD) != 0;
        default: return 0;
      endcase
    endfunction

    function void mark(int step, int k, int sc, int rank);
      case (step)
        0: flags[k][sc] |= FLAG_ACK;
        1: flags[k][sc] |= FLAG_RVD;
        2: flags[k][sc] |= FLAG_CSI1;
        3: ranks[k][sc][rank] = 1'b1;
        4: flags[k][sc] |= FLAG_ACKP;
        default: ;
      endcase
    endfunction

    function void place(int step, int need, int start, int rank);
      int remaining;
      remaining = need;
      for (int k = start; k < symbols.size() && remaining > 0; k++) begin
        int free[$];
        for (int sc = 0; sc < width; sc++)
          if (available(step, k, sc)) free.push_back(sc);
        if (free.size() == 0) continue;
        if (remaining >= free.size()) begin
          foreach (free[j]) mark(step, k, free[j], rank);
          remaining -= free.size();
        end else begin
          int stride;
          stride = free.size() / remaining;
          for (int j = 0; j < remaining; j++) mark(step, k, free[j * stride], rank);
          remaining = 0;
        end
      end
    endfunction

    function int total();
      return symbols.size() * width;
    endfunction

    function int candidates();
      int count;
      count = 0;
      foreach (ranks[k])
        for (int sc = 0; sc < width; sc++)
          if (ranks[k][sc] != 0) count++;
      return count;
    endfunction

    function int uci_count();
      int count;
      count = 0;
      foreach (flags[k])
        for (int sc = 0; sc < width; sc++)
          if ((flags[k][sc] & (FLAG_ACK | FLAG_ACKP | FLAG_CSI1)) != 0) count++;
      return count;
    endfunction
  endclass

  class job_record;
    int user;
    int rank;
    int slot;
    bit fail;
    bit urgent;
    int words;
    longint issued;
    longint start_at;
    bit started;
    bit seen;
    int number;
    int left_data;
    int left_csi2;
  endclass

  // a slot that started behind a complete region
  class slot_record;
    int slot;
    user_config cfg;
    bit ended;
    candidate_t held[$];
  endclass

  class user_state;
    int user;
    user_config next_cfg;
    user_config active_cfg;
    placement place;
    gold_sequence gold;
    bit in_slot;
    bit slot_on;
    bit bad;
    bit closed;
    int slot_count;
    int slot;
    int k;
    int sc;
    int candidate;

    region_state_t region;
    int region_slot;
    user_config region_cfg;
    candidate_t held[$];
    bit overflow;

    // slots started behind a complete region whose job has not started
    slot_record behind[$];
    bit behind_waits;

    // started jobs with words still to leave, oldest first
    job_record open_jobs[$];

    // words of each kind that the rule for one- and two-bit payloads changed
    int placeholder_words[3];
    int y_changed[3];

    bit entry;
    int entry_rank;
    bit entry_fail;
    int entry_slot;
    int deadline;
    bit overdue;

    word_t direct_data[$];
    word_t direct_uci[$];
    word_t held_data[$];
    word_t held_csi2[$];

    function new(int number);
      user = number;
      reset();
    endfunction

    function void reset();
      next_cfg = new();
      active_cfg = new();
      place = null;
      gold = null;
      in_slot = 0;
      slot_on = 0;
      bad = 0;
      closed = 0;
      slot_count = 0;
      slot = 0;
      k = 0;
      sc = 0;
      candidate = 0;
      region = REGION_EMPTY;
      region_slot = 0;
      region_cfg = null;
      held.delete();
      overflow = 0;
      behind.delete();
      behind_waits = 0;
      open_jobs.delete();
      foreach (placeholder_words[kind]) begin
        placeholder_words[kind] = 0;
        y_changed[kind] = 0;
      end
      entry = 0;
      entry_rank = 0;
      entry_fail = 0;
      entry_slot = 0;
      deadline = 0;
      overdue = 0;
      direct_data.delete();
      direct_uci.delete();
      held_data.delete();
      held_csi2.delete();
    endfunction
  endclass

  // instants of the model's decisions, all at edges where a transfer moves at the pins
  // a slot start reaches the store when its first RE moves, or, where the bench holds an output
  // in front of it, when the bench lets that output go (release_starts). A claim is made when the
  // result moves. A job is issued when its entry, its complete region and a free readout first
  // meet, and it starts at the slice JOB_FLIGHT cycles later, or when its first word leaves if
  // that is sooner. A job frees the readout when its last word leaves, or when a held word of the
  // next job of its slice leaves first. Near these instants the block's own cycles decide, so the
  // bench keeps its slot starts, results and job ends clear of them.
  class uci_reference;
    user_state users[NUM_USERS];
    job_record jobs[SLICES];
    job_record issued[$];
    bit starts_held[SLICES];
    int job_count;
    bit enabled;
    int urgent_threshold;
    longint cycle;
    longint time_origin;

    int part1_dropped;
    int part1_duplicate;
    int jobs_stale;
    int tag_errors[SLICES];
    int unconfigured_drops[SLICES];
    int discarded_regions[SLICES];
    int jobs_dropped[SLICES];

    int accepted_results;
    int uci_words_out;
    int data_words_out;

    function new();
      foreach (users[u]) users[u] = new(u);
      core_reset(0);
    endfunction

    function void core_reset(longint origin);
      foreach (users[u]) users[u].reset();
      foreach (jobs[s]) begin
        jobs[s] = null;
        starts_held[s] = 0;
      end
      job_count = 0;
      issued.delete();
      enabled = 0;
      urgent_threshold = 0;
      time_origin = origin;
      cycle = origin;
      part1_dropped = 0;
      part1_duplicate = 0;
      jobs_stale = 0;
      foreach (tag_errors[s]) begin
        tag_errors[s] = 0;
        unconfigured_drops[s] = 0;
        discarded_regions[s] = 0;
        jobs_dropped[s] = 0;
      end
    endfunction

    static function int bump(int value);
      return value < COUNTER_MAX ? value + 1 : value;
    endfunction

    function int now();
      return int'(((cycle - time_origin) / 64) % 65536);
    endfunction

    function int distance(int deadline);
      return (deadline - now()) & 16'hFFFF;
    endfunction

    function int entries();
      int count;
      count = 0;
      foreach (users[u]) if (users[u].entry) count++;
      return count;
    endfunction

    function void tick(longint value);
      int previous;
      previous = now();
      cycle = value;
      if (now() != previous)
        foreach (users[u])
          if (users[u].entry && users[u].deadline == now()) users[u].overdue = 1;
      for (int s = 0; s < SLICES; s++)
        if (jobs[s] != null && !jobs[s].started && cycle >= jobs[s].start_at) start_job(s);
    endfunction

    // configuration
    function void cfg_write(int user, int word, bit [31:0] value);
      users[user].next_cfg.write(word, value);
    endfunction

    function bit [31:0] user_status(int user);
      user_state us;
      bit [31:0] value;
      us = users[user];
      value = 0;

      // while the user's own job reads, only a next slot is held, and it is not complete yet
      value[0] = us.region == REGION_FILLING || us.region == REGION_COMPLETE;
      value[1] = us.region == REGION_COMPLETE && job_done(user) && us.behind.size() < 2;
      value[3:2] = us.region_slot[1:0];
      value[4] = us.overflow;
      value[25:16] = us.held.size();
      return value;
    endfunction

    function bit [31:0] csi2_counts(int user, int pair);
      bit [31:0] value;
      int first;
      int second;
      first = users[user].next_cfg.csi2_count(2 * pair);
      second = users[user].next_cfg.csi2_count(2 * pair + 1);
      value = 0;
      value[12:0] = first[12:0];
      value[28:16] = second[12:0];
      return value;
    endfunction

    // region bookkeeping
    function void drop_entry(int user);
      if (users[user].entry) begin
        users[user].entry = 0;
        jobs_stale = bump(jobs_stale);
      end
    endfunction

    function void discard(int slice);
      discarded_regions[slice] = bump(discarded_regions[slice]);
    endfunction

    // a job in flight still holds its region
    function bit claimed(user_state us);
      job_record job;
      job = jobs[us.user % SLICES];
      if (job != null && job.user == us.user && !job.started) return 1;
      return us.entry && us.entry_slot == us.region_slot;
    endfunction

    // the oldest slot behind the region takes its place
    function void promote(user_state us);
      slot_record next;
      next = us.behind.pop_front();
      us.region = next.ended ? REGION_COMPLETE : REGION_FILLING;
      us.region_slot = next.slot;
      us.region_cfg = next.cfg;
      us.held = next.held;
      if (us.behind.size() == 0) us.behind_waits = 0;
    endfunction

    function void give_up(user_state us);
      int slice;
      slice = us.user % SLICES;
      discard(slice);
      drop_entry(us.user);
      if (jobs[slice] != null && jobs[slice].user == us.user && !jobs[slice].started) begin
        jobs[slice] = null;
        jobs_stale = bump(jobs_stale);
      end
      promote(us);
    endfunction

    // the oldest start behind a complete region reaches the store, and the region is kept only
    // when it is claimed and no further start follows, whichever job holds the readout
    function void start_at_store(user_state us);
      while (us.behind.size() != 0) begin
        if (us.behind.size() == 1 && claimed(us)) return;
        give_up(us);
      end
    endfunction

    function void slot_start(user_state us);
      int slice;
      job_record job;
      bit own_job;
      slice = us.user % SLICES;
      us.in_slot = 1;
      us.active_cfg = us.next_cfg.copy();
      us.slot_on = us.active_cfg.configured();
      if (!us.slot_on) return;
      us.slot = us.slot_count;
      us.slot_count = (us.slot_count + 1) % 4;
      us.place = new(us.active_cfg);
      us.gold = new(us.active_cfg.rnti() * 32768 + us.active_cfg.nid());
      us.k = 0;
      us.sc = 0;
      us.candidate = 0;
      us.bad = 0;
      us.closed = 0;

      // a further slot takes the previous configuration from a region kept behind the next one
      if (us.behind.size() != 0 && !us.behind_waits) give_up(us);

      // behind a complete region that no job reads yet, or under the user's own job behind an
      // ended next slot whose result was accepted first, which then waits for a job of its own
      job = jobs[slice];
      own_job = job != null && job.user == us.user && job.started;
      if (us.region == REGION_COMPLETE && (!own_job || claimed(us))) begin
        slot_record next;
        next = new();
        next.slot = us.slot;
        next.cfg = us.active_cfg;
        next.ended = 0;
        us.behind.push_back(next);
        if (starts_held[slice]) us.behind_waits = 1;
        if (!us.behind_waits) start_at_store(us);
        try_issue();
        return;
      end

      // behind the user's own job, where an ended next slot with no entry gives way
      if (us.region == REGION_COMPLETE || us.region == REGION_FILLING) discard(slice);
      drop_entry(us.user);
      us.region = REGION_FILLING;
      us.region_slot = us.slot;
      us.region_cfg = us.active_cfg;
      us.held.delete();
    endfunction

    function void slot_end(user_state us);
      us.in_slot = 0;
      if (!us.closed) region_end(us);
      us.closed = 0;
    endfunction

    // the store takes the slot as ended at its first RE in the last data symbol after the last
    // candidate symbol, or at its last RE, and only the tag errors before that make it bad
    function void candidates_end(user_state us);
      if (us.closed || us.place.last_candidate_symbol < 0) return;
      if (us.k != us.place.symbols.size() - 1 || us.place.symbols[us.k] <= us.place.last_candidate_symbol) return;
      region_end(us);
      us.closed = 1;
    endfunction

    function void region_end(user_state us);
      if (!us.slot_on) return;
      if (us.behind.size() != 0) begin
        slot_record last;
        last = us.behind[us.behind.size() - 1];
        if (us.bad) begin
          discard(us.user % SLICES);
          void'(us.behind.pop_back());
          if (us.behind.size() == 0) us.behind_waits = 0;
        end else begin
          last.ended = 1;
        end
        return;
      end
      if (us.bad) begin
        discard(us.user % SLICES);
        drop_entry(us.user);
        us.region = REGION_EMPTY;
        us.held.delete();
      end else begin
        us.region = REGION_COMPLETE;
      end
      try_issue();
    endfunction

    // the bench holds a slice's output in front of the slot starts that follow
    function void hold_starts(int slice);
      starts_held[slice] = 1;
    endfunction

    function void release_starts(int slice);
      starts_held[slice] = 0;
      for (int u = slice; u < NUM_USERS; u += SLICES) begin
        user_state us;
        us = users[u];
        if (us.behind_waits) begin
          us.behind_waits = 0;
          start_at_store(us);
        end
      end
      try_issue();
    endfunction

    // one RE accepted at the LLR pins
    function void re_in(re_t re);
      user_state us;
      int slice;
      int qm;
      int mode;
      byte f;
      bit [3:0] rank_set;
      bit c[8];
      logic [63:0] out;
      logic [63:0] ordinary;
      logic [7:0] y_llr;
      bit placeholder;
      int payload_bits;

      us = users[re.user];
      slice = re.user % SLICES;
      if (!us.in_slot) slot_start(us);
      if (!us.slot_on) begin
        unconfigured_drops[slice] = bump(unconfigured_drops[slice]);
        if (re.last) slot_end(us);
        return;
      end
      if (us.k >= us.place.symbols.size() ||
          re.symbol != us.place.symbols[us.k] || re.subcarrier != us.sc) begin
        tag_errors[slice] = bump(tag_errors[slice]);
        us.bad = 1;
        candidates_end(us);
        if (re.last) slot_end(us);
        return;
      end
      candidates_end(us);

      qm = us.active_cfg.qm();
      mode = us.active_cfg.ack_mode();
      f = us.place.flags[us.k][us.sc];
      rank_set = us.place.ranks[us.k][us.sc];
      for (int j = 0; j < 8; j++) c[j] = j < qm ? us.gold.next() : 0;
      placeholder = (f & FLAG_ACKP) != 0;

      // one- and two-bit HARQ-ACK on reserved REs, and CSI part 1 of one or two bits
      payload_bits = 0;
      if (placeholder) payload_bits = mode;
      else if ((f & (FLAG_ACK | FLAG_CSI1)) == FLAG_CSI1 &&
               (us.active_cfg.csi1_size() == 1 || us.active_cfg.csi1_size() == 2))
        payload_bits = us.active_cfg.csi1_size();
      ordinary = '0;
      for (int j = 0; j < 8 && j < qm; j++) ordinary[8*j +: 8] = flip(re.data[8*j +: 8], c[j]);
      y_llr = qm == 2 || qm == 4 || qm == 6 ? flip(re.data[15:8], c[0]) : 8'h00;
      out = ordinary;
      if (payload_bits != 0) begin
        out = '0;
        out[7:0] = ordinary[7:0];
        if (qm > 1) out[15:8] = payload_bits == 1 ? flip(re.data[15:8], c[0]) : ordinary[15:8];
        note_placeholder(us, placeholder ? int'(KIND_ACK) : int'(KIND_CSI1), payload_bits, out, ordinary);
      end

      if ((f & FLAG_ACK) != 0 || placeholder) begin
        us.direct_uci.push_back('{out, uci_tag(re.user, KIND_ACK, re.symbol, re.subcarrier,
                                               us.slot, 0, re.last)});
        if (placeholder && rank_set != 0) void'(store(us, rank_set, '0, 8'h00));
      end else if ((f & FLAG_CSI1) != 0) begin
        us.direct_uci.push_back('{out, uci_tag(re.user, KIND_CSI1, re.symbol, re.subcarrier,
                                               us.slot, 0, re.last)});
      end else if (rank_set != 0) begin
        if (!store(us, rank_set, out, y_llr))
          us.direct_data.push_back('{out, data_tag(re.user, re.symbol, re.subcarrier, 0, re.last)});
      end else begin
        us.direct_data.push_back('{out, data_tag(re.user, re.symbol, re.subcarrier, 0, re.last)});
      end

      us.sc++;
      if (us.sc == us.place.width) begin
        us.sc = 0;
        us.k++;
      end
      if (re.last) slot_end(us);
    endfunction

    function void note_placeholder(user_state us, int kind, int payload_bits, logic [63:0] out,
                                   logic [63:0] ordinary);
      if (out !== ordinary) us.placeholder_words[kind]++;
      if (payload_bits == 1 && out[15:8] !== ordinary[15:8]) us.y_changed[kind]++;
    endfunction

    // the first pass of a job whose entry carries one or two bits
    function logic [63:0] csi2_word(user_state us, candidate_t held, int size);
      logic [63:0] out;
      int qm;
      if (size != 1 && size != 2) return held.data;
      qm = us.region_cfg.qm();
      out = '0;
      out[7:0] = held.data[7:0];
      if (size == 2) out[15:8] = held.data[15:8];
      else if (qm == 2 || qm == 4 || qm == 6) out[15:8] = held.y_llr;
      note_placeholder(us, int'(KIND_CSI2), size, out, held.data);
      return out;
    endfunction

    function bit store(user_state us, bit [3:0] rank_set, logic [63:0] data, logic [7:0] y_llr);
      candidate_t held;
      slot_record last;
      us.candidate++;
      last = us.behind.size() != 0 ? us.behind[us.behind.size() - 1] : null;
      if ((last != null ? last.held.size() : us.held.size()) >= REGION_CANDIDATES) begin
        us.overflow = 1;
        return 0;
      end
      held.symbol = us.place.symbols[us.k][3:0];
      held.ordinal = us.place.ordinal[us.k][us.sc][11:0];
      held.ranks = rank_set;
      held.data = data;
      held.y_llr = y_llr;
      if (last != null) last.held.push_back(held);
      else us.held.push_back(held);
      return 1;
    endfunction

    // part-1 result accepted at the south pins
    function void part1_in(bit [31:0] data);
      user_state us;
      us = users[data[5:0]];
      if (us.entry) begin
        part1_duplicate = bump(part1_duplicate);
        return;
      end
      if ((us.region != REGION_FILLING && us.region != REGION_COMPLETE) ||
          us.region_slot != data[10:9]) begin
        part1_dropped = bump(part1_dropped);
        return;
      end
      accepted_results++;
      us.entry = 1;
      us.entry_rank = data[7:6];
      us.entry_fail = data[8];
      us.entry_slot = data[10:9];
      us.deadline = (now() + data[26:11]) & 16'hFFFF;
      us.overdue = us.deadline == now();
      try_issue();
    endfunction

    // earliest deadline first, overdue first, then the lower user
    function bit ahead_of(int a, int b);
      user_state ua;
      user_state ub;
      ua = users[a];
      ub = users[b];
      if (ua.overdue != ub.overdue) return ua.overdue;
      if (distance(ua.deadline) != distance(ub.deadline))
        return distance(ua.deadline) < distance(ub.deadline);
      return a < b;
    endfunction

    function void try_issue();
      bit again;
      again = 1;
      while (again) begin
        again = 0;
        for (int slice = 0; slice < SLICES; slice++) begin
          int best;
          if (jobs[slice] != null) continue;
          best = -1;
          for (int u = slice; u < NUM_USERS; u += SLICES) begin
            user_state us;
            us = users[u];
            if (!us.entry || us.region != REGION_COMPLETE || us.region_slot != us.entry_slot ||
                us.behind.size() > 1) continue;
            if (best < 0 || ahead_of(u, best)) best = u;
          end
          if (best >= 0) begin
            issue(best);
            again = 1;
          end
        end
      end
    endfunction

    function void issue(int user);
      user_state us;
      job_record job;
      us = users[user];
      job = new();
      job.user = user;
      job.rank = us.entry_rank;
      job.slot = us.entry_slot;
      job.fail = us.entry_fail;
      job.urgent = us.overdue || distance(us.deadline) < urgent_threshold;
      job.issued = cycle;
      job.start_at = cycle + JOB_FLIGHT;
      job.words = us.held.size();
      us.entry = 0;
      issued.push_back(job);
      jobs[user % SLICES] = job;
    endfunction

    function void start_job(int slice);
      user_state us;
      job_record job;
      int csi2_last;
      int data_last;
      int size;
      job = jobs[slice];
      us = users[job.user];

      // two slot starts behind the region refuse the job
      if (us.behind.size() > 1) begin
        jobs_dropped[slice] = bump(jobs_dropped[slice]);
        jobs[slice] = null;
        try_issue();
        return;
      end
      job.started = 1;
      job.number = job_count;
      job_count++;

      size = us.region_cfg == null ? 0 : us.region_cfg.payload(job.rank);
      csi2_last = -1;
      data_last = -1;
      foreach (us.held[i]) begin
        if (!job.fail && us.held[i].ranks[job.rank]) csi2_last = i;
        else data_last = i;
      end
      foreach (us.held[i]) begin
        candidate_t held;
        held = us.held[i];
        if (!job.fail && held.ranks[job.rank]) begin
          us.held_csi2.push_back('{csi2_word(us, held, size), uci_tag(job.user, KIND_CSI2, held.symbol,
                                                                      held.ordinal, job.slot, job.urgent,
                                                                      i == csi2_last)});
          job.left_csi2++;
        end else begin
          us.held_data.push_back('{held.data, data_tag(job.user, held.symbol, held.ordinal, 1,
                                                       i == data_last)});
          job.left_data++;
        end
      end
      job.words = us.held.size();
      us.held.delete();
      if (job.words != 0) us.open_jobs.push_back(job);

      // the user's next slot goes on behind the job
      if (us.behind.size() != 0) begin
        promote(us);
      end else begin
        us.region = REGION_READING;
      end
      if (job.words == 0) finish_job(slice);
    endfunction

    function void finish_job(int slice);
      user_state us;
      us = users[jobs[slice].user];
      if (us.region == REGION_READING) us.region = REGION_EMPTY;
      jobs[slice] = null;
      try_issue();
    endfunction

    // a held word shows that its job has started, and that the slice's job before it has freed the
    // readout while some of its words were still on their way out. That job must have sent a word
    // already, so that a different choice of the next job is not taken for an early end. It can be
    // the user's own job, whose words of this kind have all left when this is called
    function void job_seen(int user);
      int slice;
      job_record job;
      slice = user % SLICES;
      job = jobs[slice];
      if (job != null && job.started && job.seen) begin
        finish_job(slice);
        job = jobs[slice];
      end
      if (job != null && job.user == user && !job.started) start_job(slice);
    endfunction

    // a job's words leave ahead of the words of its kind of every later job of the slice
    // a word belongs to the user's oldest job with words of its kind left, because the user's next
    // job can send one kind while the job before still holds words of the other
    function string job_word(int user, bit csi2);
      user_state us;
      job_record job;
      int index;
      string result;
      us = users[user];
      result = "";
      index = -1;
      foreach (us.open_jobs[i])
        if (index < 0 && (csi2 ? us.open_jobs[i].left_csi2 : us.open_jobs[i].left_data) != 0) index = i;
      if (index < 0) return result;
      job = us.open_jobs[index];
      job.seen = 1;
      for (int u = user % SLICES; u < NUM_USERS; u += SLICES) begin
        user_state other;
        other = users[u];
        if (u != user && other.open_jobs.size() != 0 && other.open_jobs[0].number < job.number &&
            (csi2 ? other.open_jobs[0].left_csi2 : other.open_jobs[0].left_data) != 0)
          result = $sformatf("%s word of user %0d left ahead of a held word of user %0d's earlier job",
                             csi2 ? "CSI part-2" : "held data", user, u);
      end
      if (csi2) job.left_csi2--;
      else job.left_data--;
      if (job.left_csi2 == 0 && job.left_data == 0) begin
        us.open_jobs.delete(index);
        if (jobs[user % SLICES] == job) finish_job(user % SLICES);
      end
      return result;
    endfunction

    // output words; an empty string is a match
    function string compare(string where, word_t expected, logic [63:0] data, logic [27:0] tag);
      if (expected.data === data && expected.tag === tag) return "";
      return $sformatf("%s: got data %016h tag %07h, expected data %016h tag %07h",
                       where, data, tag, expected.data, expected.tag);
    endfunction

    // every queue method goes through a local handle, because called as users[user].queue.method()
    // in Verilator 5.046, delete(0) emptied the whole queue and pop_front returned 0
    function string data_out(int stream, logic [63:0] data, logic [23:0] tag);
      int user;
      user_state us;
      word_t expected;
      string result;
      string order;
      user = tag[5:0];
      data_words_out++;
      if (user >= NUM_USERS || user % SLICES != stream)
        return $sformatf("data stream %0d: word of user %0d on the wrong stream, tag %06h", stream, user, tag);
      us = users[user];
      if (!tag[22]) begin
        if (us.direct_data.size() == 0)
          return $sformatf("data stream %0d: unexpected direct word, tag %06h data %016h", stream, tag, data);
        expected = us.direct_data.pop_front();
        return compare($sformatf("data stream %0d direct user %0d", stream, user), expected, data, {4'b0, tag});
      end
      if (us.held_data.size() == 0) job_seen(user);
      if (us.held_data.size() == 0)
        return $sformatf("data stream %0d: unexpected held word, tag %06h data %016h", stream, tag, data);
      expected = us.held_data.pop_front();
      result = compare($sformatf("data stream %0d held user %0d", stream, user), expected, data, {4'b0, tag});
      if (result != "") result = {result, later_candidate(user, data)};
      order = job_word(user, 0);
      if (order != "") result = {result, result == "" ? "" : "; ", $sformatf("data stream %0d: %s", stream, order)};
      return result;
    endfunction

    function string uci_out(int stream, logic [63:0] data, logic [27:0] tag);
      int user;
      user_state us;
      word_t expected;
      string result;
      string order;
      user = tag[5:0];
      uci_words_out++;
      if (user >= NUM_USERS || (user % SLICES) / 4 != stream)
        return $sformatf("uci stream %0d: word of user %0d on the wrong stream, tag %07h", stream, user, tag);
      us = users[user];
      if (tag[7:6] != KIND_CSI2) begin
        if (us.direct_uci.size() == 0)
          return $sformatf("uci stream %0d: unexpected direct word, tag %07h data %016h", stream, tag, data);
        expected = us.direct_uci.pop_front();
        return compare($sformatf("uci stream %0d direct user %0d", stream, user), expected, data, tag);
      end
      if (us.held_csi2.size() == 0) job_seen(user);
      if (us.held_csi2.size() == 0)
        return $sformatf("uci stream %0d: unexpected CSI part-2 word, tag %07h data %016h", stream, tag, data);
      expected = us.held_csi2.pop_front();
      result = compare($sformatf("uci stream %0d CSI part 2 user %0d", stream, user), expected, data, tag);
      if (result != "") result = {result, later_candidate(user, data)};
      order = job_word(user, 1);
      if (order != "") result = {result, result == "" ? "" : "; ", $sformatf("uci stream %0d: %s", stream, order)};
      return result;
    endfunction

    // a held word that carries the next slot's data points at the write-after-read order
    function string later_candidate(int user, logic [63:0] data);
      user_state us;
      us = users[user];
      foreach (us.held[i])
        if (us.held[i].data === data)
          return $sformatf(" (the data of candidate %0d of the user's next slot)", i);
      return "";
    endfunction

    function int pending();
      int count;
      count = 0;
      foreach (users[u])
        count += users[u].direct_data.size() + users[u].direct_uci.size() +
                 users[u].held_data.size() + users[u].held_csi2.size();
      foreach (jobs[s])
        if (jobs[s] != null && !jobs[s].started) count += jobs[s].words == 0 ? 1 : jobs[s].words;
      return count;
    endfunction

    function string pending_summary();
      string text;
      text = "";
      foreach (users[u]) begin
        user_state us;
        us = users[u];
        if (us.direct_data.size() + us.direct_uci.size() + us.held_data.size() + us.held_csi2.size() != 0)
          text = {text, $sformatf(" user %0d: direct data %0d, direct uci %0d, held data %0d, csi2 %0d;",
                                  u, us.direct_data.size(), us.direct_uci.size(),
                                  us.held_data.size(), us.held_csi2.size())};
      end
      return text;
    endfunction

    function bit job_done(int user);
      job_record job;
      job = jobs[user % SLICES];
      return job == null || job.user != user || !job.started;
    endfunction

    function bit slot_open(int user);
      return users[user].in_slot;
    endfunction

    // registers seen from the bus, by byte address
    function bit [31:0] counter(int address);
      if (address >= 16'h0200 && address < 16'h0300) begin
        int slice;
        slice = (address - 16'h0200) / 32;
        case ((address - 16'h0200) % 32)
          0: return tag_errors[slice];
          4: return unconfigured_drops[slice];
          8: return discarded_regions[slice];
          12: return jobs_dropped[slice];
          default: return 0;
        endcase
      end
      case (address)
        16'h010C: return part1_dropped;
        16'h0110: return part1_duplicate;
        16'h0114: return jobs_stale;
        16'h0118: return entries();
        default: return 0;
      endcase
    endfunction

    function void clear_counter(int address);
      if (address >= 16'h0200 && address < 16'h0300) begin
        int slice;
        slice = (address - 16'h0200) / 32;
        case ((address - 16'h0200) % 32)
          0: tag_errors[slice] = 0;
          4: unconfigured_drops[slice] = 0;
          8: discarded_regions[slice] = 0;
          12: jobs_dropped[slice] = 0;
          default: ;
        endcase
      end
      case (address)
        16'h010C: part1_dropped = 0;
        16'h0110: part1_duplicate = 0;
        16'h0114: jobs_stale = 0;
        default: ;
      endcase
    endfunction
  endclass

  typedef re_t re_queue_t[$];

  // the REs of one slot in mapping order
  function automatic re_queue_t slot_res(user_config cfg, int user, random_source rng);
    re_queue_t queue;
    placement place;
    int count;
    int total;
    place = new(cfg);
    total = place.total();
    count = 0;
    foreach (place.symbols[k]) begin
      for (int sc = 0; sc < place.width; sc++) begin
        re_t re;
        count++;
        re.user = user[5:0];
        re.symbol = place.symbols[k][3:0];
        re.subcarrier = sc[11:0];
        re.last = count == total;
        re.data = rng.word();
        re.gap = 0;
        queue.push_back(re);
      end
    end
    return queue;
  endfunction

endpackage
