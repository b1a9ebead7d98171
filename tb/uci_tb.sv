`timescale 1ns/1ps

module uci_tb;

  import uci_pkg::*;
  import uci_model::*;

  localparam int ADDR_ID = 16'h0000;
  localparam int ADDR_CORE_STATUS = 16'h0004;
  localparam int ADDR_CTRL = 16'h0100;
  localparam int ADDR_URGENT = 16'h0104;
  localparam int ADDR_TIME = 16'h0108;
  localparam int ADDR_PART1_DROPPED = 16'h010C;
  localparam int ADDR_PART1_DUPLICATE = 16'h0110;
  localparam int ADDR_JOBS_STALE = 16'h0114;
  localparam int ADDR_SCHED_STATUS = 16'h0118;
  localparam int ADDR_SLICE = 16'h0200;
  localparam int ADDR_USER = 16'h1000;
  localparam int ID_VALUE = 32'h5543_4931;

  // reset takes effect inside the block within this many cycles of the pin
  localparam int RESET_ACTS = 12;

  // a slot start put on an idle stream this many cycles after the result for the user's complete
  // region moved reaches the slice in the cycle after the job starts, the first in which it does
  // not refuse the job
  localparam int SLOT_BEHIND_RESULT = 2;

  // user 1's next slot put on the stream this many cycles after user 9's held words are let go
  // reaches the store 5 cycles after user 9's job ends and 4 before user 17's job starts, so its
  // region is already kept when that job takes the readout. This was found by watching the region
  // state in a copy of the bench, and the ports do not show it
  localparam int KEPT_START = 4;

  // outcome of a part-1 result d cycles after its slot's last RE, with the next slot one cycle behind
  // that RE and no other traffic: the region is kept and read up to the first d, the result is
  // accepted and its entry removed as stale from the second, and it is dropped from the third on.
  // Where the region ended before the last RE, its job is issued at once and found no region at
  // the slice from the fourth to just before the second
  localparam int RESULT_KEPT_UP_TO = 4;
  localparam int RESULT_STALE_FROM = 5;
  localparam int RESULT_DROPPED_FROM = 12;
  localparam int RESULT_JOB_DROPPED_FROM = 5;
  localparam int RESULT_EARLY_STALE_FROM = 6;

  // clocks and resets
  real period_ns;
  logic clk;
  logic apb_pclk;
  logic rst_n;
  logic apb_presetn;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.176;
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    apb_pclk = 1'b0;
    #3.3;
    forever #5.0 apb_pclk = ~apb_pclk;
  end

  // ports
  logic [STREAMS-1:0]       llr_valid;
  logic [STREAMS-1:0]       llr_ready;
  logic [64*STREAMS-1:0]    llr_data;
  logic [6*STREAMS-1:0]     llr_user;
  logic [4*STREAMS-1:0]     llr_symbol;
  logic [12*STREAMS-1:0]    llr_subcarrier;
  logic [STREAMS-1:0]       llr_last;
  logic                     part1_valid;
  logic                     part1_ready;
  logic [31:0]              part1_data;
  logic [SLICES-1:0]        dat_valid;
  logic [SLICES-1:0]        dat_ready;
  logic [64*SLICES-1:0]     dat_data;
  logic [24*SLICES-1:0]     dat_tag;
  logic [1:0]               uci_valid;
  logic [1:0]               uci_ready;
  logic [127:0]             uci_data;
  logic [55:0]              uci_tag;
  logic                     apb_psel;
  logic                     apb_penable;
  logic                     apb_pwrite;
  logic [15:0]              apb_paddr;
  logic [31:0]              apb_pwdata;
  logic [31:0]              apb_prdata;
  logic                     apb_pready;
  logic                     apb_pslverr;
  logic                     scan_en;
  logic                     scan_in;
  logic                     scan_out;

  uci_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .llr_valid      (llr_valid),
    .llr_ready      (llr_ready),
    .llr_data       (llr_data),
    .llr_user       (llr_user),
    .llr_symbol     (llr_symbol),
    .llr_subcarrier (llr_subcarrier),
    .llr_last       (llr_last),
    .part1_valid    (part1_valid),
    .part1_ready    (part1_ready),
    .part1_data     (part1_data),
    .dat_valid      (dat_valid),
    .dat_ready      (dat_ready),
    .dat_data       (dat_data),
    .dat_tag        (dat_tag),
    .uci_valid      (uci_valid),
    .uci_ready      (uci_ready),
    .uci_data       (uci_data),
    .uci_tag        (uci_tag),
    .apb_pclk       (apb_pclk),
    .apb_presetn    (apb_presetn),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // bench state
  uci_reference model;
  random_source rng;
  string test_name;
  int seed;
  int errors;
  longint cycle;
  longint watchdog_cycles;

  bit judge;
  bit trace;
  bit quiet;
  bit reset_window;

  re_t stream_queue[STREAMS][$];
  re_t presented[STREAMS];
  bit presenting[STREAMS];
  int gap_left[STREAMS];
  bit stream_stop[STREAMS];
  int stop_user[STREAMS];
  int stop_delay[STREAMS];
  longint stop_until[STREAMS];
  bit stream_random_gaps;
  longint accepted_total;

  typedef struct {
    bit [31:0] data;
    longint    not_before;
  } result_t;
  result_t result_queue[$];
  bit result_presenting;
  result_t result_presented;
  longint part1_moved_cycle;

  // a moved result kept from the model until the bench has seen at the pins what the block made of it
  bit defer_result;
  bit result_deferred;
  bit [31:0] deferred_result;

  int ready_percent_data;
  int ready_percent_uci;
  bit [SLICES-1:0] dat_hold;
  int dat_passes[SLICES];
  bit [1:0] uci_hold;
  int uci_passes[2];

  bit dat_stalled[SLICES];
  logic [63:0] dat_saved_data[SLICES];
  logic [23:0] dat_saved_tag[SLICES];
  bit uci_stalled[2];
  logic [63:0] uci_saved_data[2];
  logic [27:0] uci_saved_tag[2];

  // per-user bench bookkeeping
  int result_mode[NUM_USERS];
  int result_delay[NUM_USERS];
  int result_rank[NUM_USERS];
  int result_fail_percent[NUM_USERS];
  int result_slack[NUM_USERS];
  int queued_slots[NUM_USERS];
  int slots_ended[NUM_USERS];
  longint last_accepted_cycle[NUM_USERS];
  longint first_csi2_cycle[NUM_USERS];
  longint first_held_cycle[NUM_USERS];
  longint issue_cycle[NUM_USERS];
  longint direct_seen_cycle[NUM_USERS];
  int job_order[SLICES][$];
  bit seen_held[NUM_USERS];

  int generators;
  longint longest_write;

  // throughput window
  bit measuring;
  bit measure_full_only;
  int stall_cycles[STREAMS];
  bit measure_done;
  longint measure_cycles;
  longint measure_res;

  // uci stream record for the merge check
  bit record_uci;
  int record_stream;
  logic [27:0] uci_record[$];

  // slot of the UL-SCH user that shares a stream with a directed case
  re_t filler_res[$];

  // expected counter values at their last read
  bit [31:0] counter_checked[int];

  function automatic void fail(string message);
    errors++;
    if (errors <= 30) $display("ERROR at cycle %0d: %s", cycle, message);
  endfunction

  function automatic void info(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  // default drive
  initial begin
    errors = 0;
    cycle = 0;
    watchdog_cycles = 200000;
    longest_write = 0;
    clear_bench();
  end

  // pins and bench state as at power-on
  function automatic void clear_bench();
    judge = 0;
    quiet = 0;
    reset_window = 0;
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    llr_valid = '0;
    llr_data = '0;
    llr_user = '0;
    llr_symbol = '0;
    llr_subcarrier = '0;
    llr_last = '0;
    part1_valid = 1'b0;
    part1_data = '0;
    dat_ready = '0;
    uci_ready = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_en = 1'b0;
    scan_in = 1'b0;
    stream_random_gaps = 0;
    accepted_total = 0;
    result_presenting = 0;
    part1_moved_cycle = -1;
    defer_result = 0;
    result_deferred = 0;
    ready_percent_data = 100;
    ready_percent_uci = 100;
    dat_hold = '0;
    uci_hold = '0;
    foreach (dat_passes[s]) dat_passes[s] = 0;
    foreach (uci_passes[t]) uci_passes[t] = 0;
    generators = 0;
    measuring = 0;
    measure_full_only = 0;
    measure_done = 0;
    measure_cycles = 0;
    measure_res = 0;
    record_uci = 0;
    uci_record.delete();
    filler_res.delete();
    counter_checked.delete();
    for (int s = 0; s < STREAMS; s++) begin
      stream_queue[s].delete();
      presenting[s] = 0;
      gap_left[s] = 0;
      stream_stop[s] = 0;
      stop_user[s] = -1;
      stop_delay[s] = 0;
      stop_until[s] = 0;
      dat_stalled[s] = 0;
      stall_cycles[s] = 0;
    end
    foreach (job_order[s]) job_order[s].delete();
    result_queue.delete();
    uci_stalled[0] = 0;
    uci_stalled[1] = 0;
    for (int u = 0; u < NUM_USERS; u++) begin
      result_mode[u] = 0;
      result_delay[u] = 16;
      result_rank[u] = -1;
      result_fail_percent[u] = 0;
      result_slack[u] = 4000;
      queued_slots[u] = 0;
      slots_ended[u] = 0;
      last_accepted_cycle[u] = -1;
      first_csi2_cycle[u] = -1;
      first_held_cycle[u] = -1;
      issue_cycle[u] = -1000;
      direct_seen_cycle[u] = -1000;
      seen_held[u] = 0;
    end
  endfunction

  // one RE moved at the pins
  function automatic void accept_re(int stream, re_t re);
    int user;
    user = re.user;
    accepted_total++;
    model.re_in(re);
    last_accepted_cycle[user] = cycle;
    if (re.last) begin
      if (trace) info($sformatf("user %0d slot %0d ended", user, model.users[user].slot));
      queued_slots[user]--;
      slots_ended[user]++;
      if (model.users[user].slot_on && result_mode[user] != 0) begin
        result_t result;
        int rank;
        bit crc_fail;
        rank = result_rank[user] >= 0 ? result_rank[user] : rng.range(0, RANKS - 1);
        crc_fail = rng.chance(result_fail_percent[user]);
        result.data = part1_word(user, rank, crc_fail, model.users[user].slot, result_slack[user]);
        result.not_before = cycle + result_delay[user];
        result_queue.push_back(result);
      end
    end
  endfunction

  function automatic bit [31:0] part1_word(int user, int rank, bit crc_fail, int slot, int slack);
    bit [31:0] word;
    word = '0;
    word[5:0] = user[5:0];
    word[7:6] = rank[1:0];
    word[8] = crc_fail;
    word[10:9] = slot[1:0];
    word[26:11] = slack[15:0];
    return word;
  endfunction

  function automatic void note_issues();
    foreach (model.issued[i]) begin
      issue_cycle[model.issued[i].user] = cycle;
      if (trace)
        info($sformatf("model issues user %0d rank %0d slot %0d fail %0b urgent %0b, %0d words",
                       model.issued[i].user, model.issued[i].rank, model.issued[i].slot,
                       model.issued[i].fail, model.issued[i].urgent, model.issued[i].words));
    end
    model.issued.delete();
  endfunction

  function automatic void held_seen(int user, bit csi2);
    if (csi2 && first_csi2_cycle[user] < 0) first_csi2_cycle[user] = cycle;
    if (first_held_cycle[user] < 0) first_held_cycle[user] = cycle;
    if (!seen_held[user]) begin
      seen_held[user] = 1;
      job_order[user % SLICES].push_back(user);
    end
  endfunction

  // checks and drive at every edge
  always @(posedge clk) begin
    int moved;
    bit full;
    cycle++;
    if (model != null) model.tick(cycle);
    moved = 0;
    full = 1;
    for (int s = 0; s < STREAMS; s++) if (!presenting[s]) full = 0;

    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle));
      for (int s = 0; s < STREAMS; s++)
        if (stream_queue[s].size() != 0 || presenting[s])
          $display("stream %0d holds %0d REs, head user %0d symbol %0d subcarrier %0d", s,
                   stream_queue[s].size() + presenting[s], presented[s].user, presented[s].symbol,
                   presented[s].subcarrier);
      $display("results waiting %0d, expected words:%s", result_queue.size() + result_presenting,
               model.pending_summary());
      $display("BENCH FAIL");
      $finish;
    end

    if (judge) begin
      if ($isunknown(llr_ready) || $isunknown(part1_ready) || $isunknown(dat_valid) || $isunknown(uci_valid))
        fail("unknown ready or valid after reset");
      if (quiet) begin
        if (llr_ready != 0) fail($sformatf("llr_ready %02h while in reset or disabled", llr_ready));
        if (part1_ready != 0) fail("part1_ready while in reset or disabled");
        if (dat_valid != 0) fail($sformatf("dat_valid %02h while in reset or disabled", dat_valid));
        if (uci_valid != 0) fail($sformatf("uci_valid %0b while in reset or disabled", uci_valid));
      end
    end

    // inputs
    for (int s = 0; s < STREAMS; s++) begin
      if (presenting[s] && llr_ready[s] === 1'b1) begin
        if (!reset_window) accept_re(s, presented[s]);
        presenting[s] = 0;
        moved++;
      end
    end
    if (measuring) begin
      if (full) begin
        measure_cycles++;
        measure_res += moved;
        for (int s = 0; s < STREAMS; s++) if (llr_ready[s] !== 1'b1) stall_cycles[s]++;
      end else if (!measure_full_only) begin
        measuring = 0;
        measure_done = 1;
      end
    end
    if (result_presenting && part1_ready === 1'b1) begin
      if (trace) info($sformatf("part-1 result %08h moved", result_presented.data));
      if (!reset_window && defer_result) begin
        deferred_result = result_presented.data;
        result_deferred = 1;
        defer_result = 0;
      end else if (!reset_window) begin
        model.part1_in(result_presented.data);
      end
      part1_moved_cycle = cycle;
      for (int s = 0; s < STREAMS; s++)
        if (stream_stop[s] && stop_user[s] == int'(result_presented.data[5:0])) stop_until[s] = cycle + stop_delay[s];
      result_presenting = 0;
    end
    note_issues();

    // outputs
    if (judge && !reset_window) begin
      for (int s = 0; s < SLICES; s++) begin
        logic [63:0] data;
        logic [23:0] tag;
        data = dat_data[64*s +: 64];
        tag = dat_tag[24*s +: 24];
        if (dat_stalled[s] && (dat_valid[s] !== 1'b1 || data !== dat_saved_data[s] || tag !== dat_saved_tag[s]))
          fail($sformatf("data stream %0d: word changed or withdrawn before it moved", s));
        if (dat_valid[s] === 1'b1) begin
          if ($isunknown(data) || $isunknown(tag)) fail($sformatf("data stream %0d: unknown bits in a valid word", s));
          if (dat_ready[s]) begin
            string message;
            if (dat_passes[s] > 0) dat_passes[s]--;
            if (tag[22]) held_seen(tag[5:0], 0);
            else direct_seen_cycle[tag[5:0]] = cycle;
            message = model.data_out(s, data, tag);
            if (message != "") fail(message);
          end
        end
        dat_stalled[s] = dat_valid[s] === 1'b1 && !dat_ready[s];
        dat_saved_data[s] = data;
        dat_saved_tag[s] = tag;
      end
      for (int t = 0; t < 2; t++) begin
        logic [63:0] data;
        logic [27:0] tag;
        data = uci_data[64*t +: 64];
        tag = uci_tag[28*t +: 28];
        if (uci_stalled[t] && (uci_valid[t] !== 1'b1 || data !== uci_saved_data[t] || tag !== uci_saved_tag[t]))
          fail($sformatf("uci stream %0d: word changed or withdrawn before it moved", t));
        if (uci_valid[t] === 1'b1) begin
          if ($isunknown(data) || $isunknown(tag)) fail($sformatf("uci stream %0d: unknown bits in a valid word", t));
          if (uci_ready[t]) begin
            string message;
            if (uci_passes[t] > 0) uci_passes[t]--;
            if (tag[7:6] == KIND_CSI2) held_seen(tag[5:0], 1);
            else direct_seen_cycle[tag[5:0]] = cycle;
            if (record_uci && t == record_stream) uci_record.push_back(tag);
            message = model.uci_out(t, data, tag);
            if (message != "") fail(message);
          end
        end
        uci_stalled[t] = uci_valid[t] === 1'b1 && !uci_ready[t];
        uci_saved_data[t] = data;
        uci_saved_tag[t] = tag;
      end
      note_issues();
    end else begin
      for (int s = 0; s < SLICES; s++) dat_stalled[s] = 0;
      uci_stalled[0] = 0;
      uci_stalled[1] = 0;
    end

    // next words
    for (int s = 0; s < STREAMS; s++) begin
      if (stream_stop[s] && stop_until[s] != 0 && cycle >= stop_until[s]) stream_stop[s] = 0;
      if (!presenting[s] && !stream_stop[s]) begin
        if (gap_left[s] > 0) begin
          gap_left[s]--;
        end else if (stream_queue[s].size() > 0) begin
          presented[s] = stream_queue[s].pop_front();
          presenting[s] = 1;
          gap_left[s] = stream_random_gaps ? (rng.chance(20) ? rng.range(1, 3) : 0) : presented[s].gap;
        end
      end
      llr_valid[s] <= presenting[s];
      llr_data[64*s +: 64] <= presenting[s] ? presented[s].data : 64'h0;
      llr_user[6*s +: 6] <= presenting[s] ? presented[s].user : 6'h0;
      llr_symbol[4*s +: 4] <= presenting[s] ? presented[s].symbol : 4'h0;
      llr_subcarrier[12*s +: 12] <= presenting[s] ? presented[s].subcarrier : 12'h0;
      llr_last[s] <= presenting[s] ? presented[s].last : 1'b0;
    end
    if (!result_presenting && result_queue.size() > 0 && result_queue[0].not_before <= cycle) begin
      result_presented = result_queue.pop_front();
      result_presenting = 1;
    end
    part1_valid <= result_presenting;
    part1_data <= result_presenting ? result_presented.data : 32'h0;

    for (int s = 0; s < SLICES; s++)
      dat_ready[s] <= (!dat_hold[s] || dat_passes[s] > 0) && (ready_percent_data >= 100 || rng.chance(ready_percent_data));
    for (int t = 0; t < 2; t++)
      uci_ready[t] <= (!uci_hold[t] || uci_passes[t] > 0) && (ready_percent_uci >= 100 || rng.chance(ready_percent_uci));
  end

  // apb master
  // inputs change 1 ns after the apb_pclk edge, because nonblocking assignments in a task
  // run as blocking ones in Verilator and would race the slave
  task automatic apb_access(input bit write, input int address, input bit [31:0] wdata,
                            output bit [31:0] rdata, output bit error);
    int waited;
    @(posedge apb_pclk);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address[15:0];
    apb_pwdata = write ? wdata : 32'h0;
    @(posedge apb_pclk);
    #1;
    apb_penable = 1'b1;
    waited = 0;
    do begin
      @(posedge apb_pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < 4000);
    if (apb_pready !== 1'b1) fail($sformatf("apb access to %04h never completed", address));
    if ($isunknown(apb_pslverr) || (!write && $isunknown(apb_prdata)))
      fail($sformatf("apb access to %04h: unknown pslverr or prdata", address));
    rdata = apb_prdata;
    error = apb_pslverr === 1'b1;
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  // the sizer has 256 core cycles and the handshake into the core domain at most six
  // apb_pclk periods, so a configuration write may take 256 + 60 core cycles
  task automatic apb_write(input int address, input bit [31:0] value, input bit expect_error = 0);
    bit [31:0] unused;
    bit error;
    longint start;
    start = cycle;
    apb_access(1, address, value, unused, error);
    if (error != expect_error)
      fail($sformatf("apb write %04h: pslverr %0b, expected %0b", address, error, expect_error));
    if (address >= ADDR_USER && (address & 16'h3F) <= 16'h20) begin
      if (cycle - start > longest_write) longest_write = cycle - start;
      if (cycle - start > 316)
        fail($sformatf("configuration write to %04h took %0d core cycles", address, cycle - start));
    end
  endtask

  task automatic apb_read(input int address, output bit [31:0] value, output bit error);
    apb_access(0, address, 32'h0, value, error);
  endtask

  task automatic apb_expect(input int address, input bit [31:0] expected, input string what,
                            input bit [31:0] mask = 32'hFFFF_FFFF);
    bit [31:0] value;
    bit error;
    apb_read(address, value, error);
    if (error) fail($sformatf("%s: read of %04h gave pslverr", what, address));
    else if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: read %04h gave %08h, expected %08h (mask %08h)", what, address, value, expected, mask));
  endtask

  task automatic expect_unmapped(input int address);
    bit [31:0] value;
    bit error;
    apb_read(address, value, error);
    if (!error) fail($sformatf("read of unmapped address %04h completed without pslverr", address));
  endtask

  // register helpers
  function automatic int user_address(int user, int word);
    return ADDR_USER + 64 * user + 4 * word;
  endfunction

  task automatic configure(int user, user_config cfg);
    for (int word = 1; word <= 8; word++)
      if (cfg.regs[word] != model.users[user].next_cfg.regs[word]) begin
        apb_write(user_address(user, word), cfg.regs[word]);
        model.cfg_write(user, word, cfg.regs[word]);
      end
    if (cfg.regs[0] != model.users[user].next_cfg.regs[0]) begin
      apb_write(user_address(user, 0), cfg.regs[0]);
      model.cfg_write(user, 0, cfg.regs[0]);
    end
  endtask

  task automatic enable();
    quiet = 0;
    apb_write(ADDR_CTRL, 32'h1);
    model.enabled = 1;
  endtask

  task automatic set_threshold(int units);
    apb_write(ADDR_URGENT, units);
    model.urgent_threshold = units;
  endtask

  // with every = 0 only the counters whose expected value moved since the last check, or since
  // reset, are read. The counters only count up between clears, so a case must still end with a
  // full check before it clears one or restarts
  task automatic check_counters(input string what, input bit every = 1);
    int addresses[$];
    addresses = '{ADDR_PART1_DROPPED, ADDR_PART1_DUPLICATE, ADDR_JOBS_STALE, ADDR_SCHED_STATUS};
    for (int s = 0; s < SLICES; s++)
      for (int index = 0; index < 4; index++) addresses.push_back(ADDR_SLICE + 32 * s + 4 * index);
    foreach (addresses[i]) begin
      int address;
      bit [31:0] expected;
      string name;
      address = addresses[i];
      expected = model.counter(address);
      if (!every && expected == (counter_checked.exists(address) ? counter_checked[address] : 0)) continue;
      case (address)
        ADDR_PART1_DROPPED: name = "PART1_DROPPED";
        ADDR_PART1_DUPLICATE: name = "PART1_DUPLICATE";
        ADDR_JOBS_STALE: name = "JOBS_STALE";
        ADDR_SCHED_STATUS: name = "SCHED_STATUS";
        default: name = $sformatf("slice %0d counter %0d", (address - ADDR_SLICE) / 32, (address - ADDR_SLICE) % 32 / 4);
      endcase
      apb_expect(address, expected, {what, " ", name});
      counter_checked[address] = expected;
    end
  endtask

  task automatic check_user(int user, input string what);
    bit [31:0] expected;
    bit [31:0] mask;
    expected = model.user_status(user);
    mask = expected[1] ? 32'h03FF_001F : 32'h0000_0013;

    // a free region holds no candidates
    // the model frees a region with its job's last word, but the slice only once the second pass
    // has passed every candidate, so the count is polled for up to four region sizes
    if (model.users[user].region == REGION_EMPTY && model.job_done(user)) begin
      bit [31:0] status;
      bit error;
      longint start;
      start = cycle;
      mask[25:16] = '1;
      do begin
        apb_read(user_address(user, 9), status, error);
      end while (!error && status[25:16] != 0 && cycle - start < 4096);
    end
    apb_expect(user_address(user, 9), expected, $sformatf("%s USER_STATUS of user %0d", what, user), mask);
  endtask

  task automatic check_sizes(int user, input string what);
    apb_expect(user_address(user, 10), model.csi2_counts(user, 0), $sformatf("%s CSI2_COUNT01 of user %0d", what, user));
    apb_expect(user_address(user, 11), model.csi2_counts(user, 1), $sformatf("%s CSI2_COUNT23 of user %0d", what, user));
  endtask

  task automatic check_config(int user, input string what);
    for (int word = 0; word <= 8; word++)
      apb_expect(user_address(user, word), model.users[user].next_cfg.regs[word],
                 $sformatf("%s configuration word %0d of user %0d", what, word, user));
  endtask

  // configurations
  function automatic user_config base_config(int user, int qm, int prb, int first, int last,
                                             bit [13:0] dmrs);
    user_config cfg;
    cfg = new();
    cfg.set_shape(qm, prb, first, last, 0);
    cfg.regs[1] = {18'b0, dmrs};
    cfg.set_scramble(16'h4000 + 97 * user, (31 * user + 5) % 1024);
    return cfg;
  endfunction

  function automatic void set_ack(user_config cfg, int size, int ack, int reserved);
    cfg.regs[0][23:22] = size[1:0];
    cfg.regs[3] = {3'b0, reserved[12:0], 3'b0, ack[12:0]};
  endfunction

  function automatic user_config workload_config(int user);
    user_config cfg;
    int qm_values[4] = '{2, 4, 6, 8};
    cfg = base_config(user, qm_values[user % 4], 4, 0, 9, 14'b00_0000_0000_0100);
    set_ack(cfg, 3, 8, 0);
    cfg.regs[4] = 8;
    cfg.set_csi2(32'h1555, 40, 4'b0011, 4, 5, 0, 0);
    return cfg;
  endfunction

  function automatic user_config random_config(int user);
    user_config cfg;
    int qm_values[5] = '{1, 2, 4, 6, 8};
    int first;
    int count;
    int last;
    bit [13:0] dmrs;
    int size;
    first = rng.range(0, 2);
    count = rng.range(4, 8);
    dmrs = '0;
    last = first + count - 1;
    if (rng.chance(60)) begin
      dmrs[first + 1] = 1'b1;
      last++;
    end
    cfg = base_config(user, qm_values[rng.range(0, 4)], rng.range(2, 4), first, last, dmrs);
    size = rng.range(0, 3);
    if (size == 3) set_ack(cfg, 3, rng.range(1, 12), 0);
    else if (size != 0) begin
      int reserved;
      reserved = rng.range(4, 30);
      set_ack(cfg, size, rng.range(1, reserved), reserved);
    end
    cfg.regs[4] = rng.range(0, 16);
    cfg.set_csi2(rng.range(32'h0800, 32'h3000), rng.range(4, 60), rng.range(0, 15),
                 rng.range(1, 30), rng.range(1, 30), rng.range(1, 30), rng.range(1, 30));
    return cfg;
  endfunction

  // traffic
  function automatic bit slot_allowed(int user);
    if (queued_slots[user] != 0) return 0;
    if (model.users[user].entry) return 0;
    foreach (result_queue[i]) if (result_queue[i].data[5:0] == user) return 0;
    if (result_presenting && result_presented.data[5:0] == user) return 0;
    if (result_mode[user] != 0 && model.users[user].region == REGION_COMPLETE) return 0;
    if (model.users[user].direct_data.size() != 0 || model.users[user].direct_uci.size() != 0) return 0;
    return cycle - issue_cycle[user] >= 64 && cycle - direct_seen_cycle[user] >= 64;
  endfunction

  task automatic push_slot(int stream, int user);
    re_t slot[$];
    queued_slots[user]++;
    slot = slot_res(model.users[user].next_cfg, user, rng);
    foreach (slot[i]) stream_queue[stream].push_back(slot[i]);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic stream_slots(int stream, int users[$], int rounds, int depth);
    for (int round = 0; round < rounds; round++)
      foreach (users[i]) begin
        while (!slot_allowed(users[i]) || stream_queue[stream].size() > depth) @(posedge clk);
        push_slot(stream, users[i]);
      end
  endtask

  task automatic wait_drain(int limit, input string what);
    int waited;
    waited = 0;
    while (waited < limit && (model.pending() != 0 || result_queue.size() != 0 || result_presenting ||
                              inputs_pending())) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("%s: words still expected after %0d cycles:%s", what, limit, model.pending_summary()));
      for (int s = 0; s < STREAMS; s++)
        if (stream_queue[s].size() != 0 || presenting[s])
          fail($sformatf("%s: stream %0d still holds %0d REs", what, s, stream_queue[s].size() + presenting[s]));
    end
    wait_cycles(40);
    if (model.pending() != 0) fail($sformatf("%s: words missing:%s", what, model.pending_summary()));
  endtask

  task automatic wait_slice(int slice, int limit, input string what);
    int waited;
    int left;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      left = 0;
      for (int u = slice; u < NUM_USERS; u += SLICES)
        left += model.users[u].direct_data.size() + model.users[u].direct_uci.size() +
                model.users[u].held_data.size() + model.users[u].held_csi2.size();
      if (model.jobs[slice] != null && !model.jobs[slice].started) left++;
    end while (left != 0 && waited < limit);
    if (left != 0) fail($sformatf("%s: %0d words of slice %0d never seen", what, left, slice));
  endtask

  function automatic bit inputs_pending();
    for (int s = 0; s < STREAMS; s++)
      if (stream_queue[s].size() != 0 || presenting[s]) return 1;
    return 0;
  endfunction

  // until the given slot of the user has reached data symbol index k
  task automatic wait_position(int user, int slot, int k);
    while (!(model.users[user].in_slot && model.users[user].slot_on && model.users[user].slot == slot &&
             model.users[user].k >= k)) @(posedge clk);
  endtask

  task automatic wait_slot_end(int user, int count);
    while (slots_ended[user] < count) @(posedge clk);
  endtask

  task automatic send_result(int user, int rank, bit crc_fail, int slot, int slack, int delay = 0);
    result_t result;
    result.data = part1_word(user, rank, crc_fail, slot, slack);
    result.not_before = cycle + delay;
    result_queue.push_back(result);
  endtask

  // one word through a held data output
  task automatic pass_data_word(int slice);
    dat_passes[slice] = 1;
    while (dat_passes[slice] != 0) @(posedge clk);
  endtask

  task automatic wait_results();
    while (result_queue.size() != 0 || result_presenting) @(posedge clk);
    wait_cycles(4);
  endtask

  // reset sequences
  task automatic power_on();
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    wait_cycles(RESET_ACTS);
    judge = 1;
    quiet = 1;
    wait_cycles(20);
    #0.37 apb_presetn = 1'b1;
    #0.21 rst_n = 1'b1;
    model.core_reset(cycle + 4);
    wait_cycles(10);
  endtask

  // a further case of a run starts from power-on with a new model and the run's seed
  // the reset waits for a multiple of 1470 ns, where a 1.176 ns clock and apb_pclk are back in
  // their phase at time 0, so that the case runs cycle for cycle as it would alone
  task automatic restart(input string name);
    wait_cycles(20);
    if (model.pending() != 0) fail($sformatf("words never seen before %s:%s", name, model.pending_summary()));
    #(1470.0 * $ceil($realtime / 1470.0) - $realtime);
    clear_bench();
    model = new();
    rng = new(seed);
    power_on();
    info($sformatf("case %s", name));
  endtask

  task automatic finish();
    wait_cycles(20);
    info($sformatf("longest configuration write %0d core cycles", longest_write));
    if (model.pending() != 0) fail($sformatf("words never seen:%s", model.pending_summary()));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  function automatic void report_stalls(input string what);
    string text;
    text = "";
    for (int s = 0; s < STREAMS; s++) text = {text, $sformatf(" %0d", stall_cycles[s])};
    info($sformatf("%s: cycles without llr_ready in the window, by stream:%s", what, text));
  endfunction

  function automatic string rate(longint count, longint cycles);
    if (cycles == 0) return "0.000";
    return $sformatf("%0.3f", real'(count) / real'(cycles));
  endfunction

  // workload under the stream contract
  task automatic test_workload();
    watchdog_cycles = 150000;
    for (int u = 0; u < 16; u++) begin
      configure(u, workload_config(u));
      result_mode[u] = 1;
      result_rank[u] = u % 2;
      result_slack[u] = 4000;
    end
    check_sizes(0, "workload");
    enable();
    for (int s = 0; s < STREAMS; s++) begin
      automatic int stream = s;
      generators++;
      fork
        begin
          int users[$];
          users = '{stream, stream + 8};
          stream_slots(stream, users, 3, 200);
          generators--;
        end
      join_none
    end
    wait_cycles(120);
    measuring = 1;
    while (!measure_done) @(posedge clk);
    while (generators != 0) @(posedge clk);
    wait_drain(20000, "workload");
    info($sformatf("workload window of %0d cycles, %0d REs", measure_cycles, measure_res));
    report_stalls("workload");
    check_counters("workload");
    check_user(0, "workload");
    check_user(15, "workload");
    $display("FIGURE llr_re_per_cycle %s", rate(measure_res, measure_cycles));
    if (measure_cycles < 1000) fail($sformatf("workload window only %0d cycles", measure_cycles));
  endtask

  // uncontended latency, farthest slices both ends
  task automatic test_latency();
    int worst;
    int users[2] = '{0, 7};
    watchdog_cycles = 60000;
    worst = 0;
    foreach (users[i]) begin
      user_config cfg;
      cfg = base_config(users[i], 2, 2, 0, 3, 14'h0);
      cfg.regs[4] = 4;
      cfg.set_csi2(32'h1000, 100, 4'b0001, 6, 0, 0, 0);
      configure(users[i], cfg);
    end
    enable();
    foreach (users[i]) begin
      int user;
      int latency;
      longint moved;
      user = users[i];
      push_slot(user % STREAMS, user);
      wait_slot_end(user, 1);
      wait_drain(2000, "latency slot");
      wait_cycles(50);
      check_user(user, "latency before the result");
      @(posedge clk);
      send_result(user, 0, 0, 0, 4000);
      while (first_csi2_cycle[user] < 0 && cycle < watchdog_cycles) @(posedge clk);
      moved = part1_moved_cycle;
      latency = int'(first_csi2_cycle[user] - moved);
      info($sformatf("user %0d: result moved at edge %0d, first CSI part-2 word at edge %0d, %0d cycles",
                     user, moved, first_csi2_cycle[user], latency));
      if (latency > 15) fail($sformatf("part-2 latency %0d cycles for user %0d, more than 15", latency, user));
      if (latency > worst) worst = latency;
      wait_drain(2000, "latency readout");
    end
    check_counters("latency");
    $display("FIGURE part2_latency_cycles %0d", worst);
  endtask

  // random configurations for every user; each stream takes the slices in turn, starting at its
  // own, so that every stream sends a slot to every slice and every crossbar request is used
  task automatic test_random_users();
    int users[$];
    int remaining[STREAMS];
    watchdog_cycles = 150000;
    for (int u = 0; u < NUM_USERS; u++) users.push_back(u);
    foreach (users[i]) begin
      configure(users[i], random_config(users[i]));
      result_mode[users[i]] = 1;
      result_fail_percent[users[i]] = 20;
      result_slack[users[i]] = 3000;
    end
    enable();
    for (int s = 0; s < STREAMS; s++) begin
      automatic int stream = s;
      remaining[stream] = SLICES;
      generators++;
      fork
        begin
          while (remaining[stream] > 0) begin
            int pick;
            int slice;
            slice = (stream + SLICES - remaining[stream]) % SLICES;
            pick = -1;
            while (pick < 0) begin
              int free[$];
              free.delete();
              while (stream_queue[stream].size() > 12) @(posedge clk);
              foreach (users[i])
                if (users[i] % SLICES == slice && slot_allowed(users[i])) free.push_back(users[i]);
              if (free.size() > 0) pick = free[rng.range(0, free.size() - 1)];
              else @(posedge clk);
            end
            push_slot(stream, pick);
            remaining[stream]--;
          end
          generators--;
        end
      join_none
    end
    wait_cycles(40);
    measure_full_only = 1;
    measuring = 1;
    while (generators != 0) @(posedge clk);
    measuring = 0;
    wait_drain(30000, "random users");
    info($sformatf("random window of %0d cycles, %0d REs", measure_cycles, measure_res));
    report_stalls("random users");
    foreach (users[i]) check_user(users[i], "random users");
    check_counters("random users");
    $display("FIGURE random_re_per_cycle %s", rate(measure_res, measure_cycles));
  endtask

  // wide last part-2 symbol with strided entries
  // the first group takes 500 part-2 REs in symbol 0 at strides 2, 4, 6 and 11
  function automatic user_config wide_config(int user);
    user_config cfg;
    cfg = base_config(user, 2 * (user % 2 + 1), 50, 0, 2, 14'b10);
    set_ack(cfg, 3, 60, 0);
    cfg.regs[4] = 100;
    cfg.set_csi2(32'h2800, 400, 4'b1111, 80, 48, 30, 18);
    return cfg;
  endfunction

  // 260 part-2 REs in symbol 0, then ends in symbol 2 of 40, 130, 15 and 100 REs at strides
  // 7, 2, 20 and 3, so that entry 2 alone holds ordinals 260 and 280 and entry 1 ends past 128
  function automatic user_config spread_config(int user);
    user_config cfg;
    cfg = base_config(user, 4, 25, 0, 2, 14'b10);
    cfg.regs[4] = 40;
    cfg.set_csi2(32'h1000, 400, 4'b1111, 300, 390, 275, 360);
    return cfg;
  endfunction

  // exactly 64 part-2 REs in symbol 0 after CSI part 1, and every entry goes on into symbol 2
  function automatic user_config narrow_config(int user);
    user_config cfg;
    cfg = base_config(user, 2, 6, 0, 2, 14'b10);
    cfg.regs[4] = 8;
    cfg.set_csi2(32'h1000, 200, 4'b1111, 70, 80, 90, 100);
    return cfg;
  endfunction

  // a second round swaps the wide and spread halves, so that every slice holds both shapes
  task automatic test_wide_symbol();
    int users[$];
    watchdog_cycles = 60000;
    for (int round = 0; round < 2; round++) begin
      users.delete();
      for (int s = 0; s < STREAMS; s++) begin
        if ((s < 4) == (round == 0)) configure(s, wide_config(s));
        else configure(s, spread_config(s));
        users.push_back(s);
      end
      if (round == 0)
        for (int s = 0; s < 2; s++) begin
          configure(s + 2 * SLICES, narrow_config(s + 2 * SLICES));
          configure(s + 4 + SLICES, spread_config(s + 4 + SLICES));
          users.push_back(s + 2 * SLICES);
          users.push_back(s + 4 + SLICES);
        end
      foreach (users[i]) check_sizes(users[i], "wide symbol");
      if (round == 0) enable();
      foreach (users[i]) push_slot(users[i] % STREAMS, users[i]);
      foreach (users[i]) wait_slot_end(users[i], round + 1);
      wait_drain(6000, "wide symbol slots");
      foreach (users[i]) begin
        info($sformatf("user %0d holds %0d candidates", users[i], model.users[users[i]].held.size()));
        check_user(users[i], "wide symbol region");
      end
      foreach (users[i]) send_result(users[i], (users[i] + users[i] / SLICES + round) % RANKS, 0, round, 4000);
      wait_drain(12000, "wide symbol readout");
      foreach (users[i]) check_user(users[i], "wide symbol after the jobs");
      check_counters("wide symbol", 0);
    end
    end_symbol_cases();
  endtask

  // one- and two-bit HARQ-ACK
  // users 21 and 22 end their reserved REs at 10 in symbol 2, where CSI part 1 takes the other
  // two and goes on into symbol 3, so part 2 sees only the reserved REs there
  task automatic test_harq_small();
    int users[7] = '{0, 1, 2, 3, 4, 21, 22};
    watchdog_cycles = 60000;
    foreach (users[i]) begin
      user_config cfg;
      int user;
      int qm;
      user = users[i];
      if (user < 5) begin
        qm = user == 4 ? 1 : (user < 2 ? 2 : 4);
        cfg = base_config(user, qm, 2, 0, 7, 14'b100);
        set_ack(cfg, user % 2 == 0 ? 1 : 2, 27, 30);
        cfg.regs[4] = 10;
        cfg.set_csi2(32'h1000, 200, 4'b0011, 50, 40, 0, 0);
      end else begin
        cfg = base_config(user, user % 2 == 0 ? 4 : 2, 1, 0, 4, 14'b10);
        set_ack(cfg, user % 2 == 0 ? 2 : 1, 4, 10);
        cfg.regs[4] = 19;
        cfg.set_csi2(32'h1000, 100, 4'b0011, 20, 12, 0, 0);
      end
      configure(user, cfg);
    end
    enable();
    foreach (users[i]) push_slot(users[i] % STREAMS, users[i]);
    foreach (users[i]) wait_slot_end(users[i], 1);
    wait_drain(3000, "harq slot 0");
    foreach (users[i]) check_user(users[i], "harq region");
    foreach (users[i]) send_result(users[i], 0, 0, 0, 4000);
    wait_drain(3000, "harq jobs 0");
    foreach (users[i]) push_slot(users[i] % STREAMS, users[i]);
    foreach (users[i]) wait_slot_end(users[i], 2);
    foreach (users[i]) send_result(users[i], 1, i >= 2, 1, 4000);
    wait_drain(3000, "harq jobs 1");
    check_counters("harq", 0);
    harq_shape_cases();
  endtask

  // writes of one slice against a running readout
  task automatic test_bank_conflict();
    int reader;
    int writers[$];
    watchdog_cycles = 80000;
    reader = SLICES * (USERS_PER_SLICE - 1);
    for (int user = 0; user < reader; user += SLICES) writers.push_back(user);
    for (int user = 0; user <= reader; user += SLICES) begin
      user_config cfg;
      cfg = base_config(user, 4, 4, 0, 5, 14'h0);
      cfg.regs[4] = user / SLICES;
      cfg.set_csi2(32'h1000, 400, 4'b0011, 150, 100, 0, 0);
      configure(user, cfg);
    end
    enable();
    push_slot(7, reader);
    wait_slot_end(reader, 1);
    wait_drain(3000, "bank conflict first slot");
    ready_percent_data = 30;
    send_result(reader, 1, 0, 0, 4000);
    while (first_csi2_cycle[reader] < 0) @(posedge clk);
    foreach (writers[i]) push_slot(i, writers[i]);
    foreach (writers[i]) wait_slot_end(writers[i], 1);
    wait_drain(8000, "bank conflict writes");
    ready_percent_data = 100;
    foreach (writers[i]) send_result(writers[i], i % 2, 0, 0, 4000);
    wait_results();
    ready_percent_uci = 50;
    wait_drain(8000, "bank conflict readouts");
    foreach (writers[i]) check_user(writers[i], "bank conflict");
    check_counters("bank conflict");
  endtask

  // random ready on every output
  task automatic test_backpressure();
    watchdog_cycles = 150000;
    for (int u = 0; u < 8; u++) begin
      configure(u, random_config(u));
      result_mode[u] = 1;
      result_fail_percent[u] = 25;
    end
    enable();
    ready_percent_data = 55;
    ready_percent_uci = 45;
    stream_random_gaps = 1;
    for (int s = 0; s < STREAMS; s++) begin
      automatic int stream = s;
      generators++;
      fork
        begin
          int users[$];
          users = '{stream};
          stream_slots(stream, users, 3, 0);
          generators--;
        end
      join_none
    end
    generators++;
    fork
      begin
        repeat (6) begin
          wait_cycles(rng.range(100, 300));
          dat_hold = rng.range(1, 255);
          uci_hold = rng.range(1, 3);
          wait_cycles(rng.range(20, 80));
          dat_hold = '0;
          uci_hold = '0;
        end
        generators--;
      end
    join_none
    while (generators != 0) @(posedge clk);
    wait_drain(30000, "backpressure");
    check_counters("backpressure");
  endtask

  // UCI at a quarter of every slice's REs
  task automatic test_uci_dense();
    watchdog_cycles = 80000;
    for (int u = 0; u < 16; u++) begin
      user_config cfg;
      cfg = base_config(u, 2, 4, 0, 0, 14'h0);
      cfg.regs[4] = 12;
      configure(u, cfg);
    end
    enable();
    for (int s = 0; s < STREAMS; s++) begin
      for (int round = 0; round < 12; round++) begin
        push_slot(s, s);
        push_slot(s, s + 8);
      end
    end
    wait_cycles(40);
    measuring = 1;
    while (!measure_done) @(posedge clk);
    wait_drain(4000, "uci dense");
    info($sformatf("uci dense window of %0d cycles, %0d REs", measure_cycles, measure_res));
    report_stalls("uci dense");
    check_counters("uci dense");
    $display("FIGURE uci_dense_re_per_cycle %s", rate(measure_res, measure_cycles));
    if (measure_res < 8 * measure_cycles)
      fail($sformatf("UCI at the contract limit: %s REs a cycle, the contract owes 8",
                     rate(measure_res, measure_cycles)));
  endtask

  // held CSI part 2 under the stream contract
  // user s has HARQ-ACK, CSI part 1 and 32 candidates in symbol 0 of a slot of two symbols of 8 PRBs,
  // and two rank entries of that size, so no held UL-SCH waits for the data output. CSI part 1 ends
  // halfway through the slot, so its result is in long before the slot ends. Users s + 8 and
  // s + 16 send UL-SCH only
  function automatic user_config held_csi2_config(int user);
    user_config cfg;
    int qm_values[4] = '{2, 4, 6, 8};
    cfg = base_config(user, qm_values[user % 4], 8, 0, 1, 14'h0);
    cfg.regs[2] = 0;
    set_ack(cfg, 3, 12, 0);
    cfg.regs[4] = 12;
    cfg.set_csi2(32'h1000, 400, 4'b0011, 32, 32, 0, 0);
    return cfg;
  endfunction

  // the next RE of a user, from a new slot once the last has ended and while `opening` is 1
  // each user has a queue of its own, because Verilator 5.046 loses pushes to an element of an
  // array of queues picked by a local variable
  function automatic bit take_re(ref re_t queue[$], input int user, input bit opening, output re_t re);
    if (queue.size() == 0) begin
      re_t slot[$];
      if (!opening) return 0;
      slot = slot_res(model.users[user].next_cfg, user, rng);
      foreach (slot[i]) queue.push_back(slot[i]);
      queued_slots[user]++;
    end
    re = queue.pop_front();
    return 1;
  endfunction

  // the REs of stream s in the order s, s + 8, s + 16, s + 8 for `length` positions, then to the
  // end of every open slot. A slot of user s starts 16 positions after its last RE, and user s + 16
  // takes its turns meanwhile. User s starts 8 s positions in, which spreads the slices' region
  // ends over the scheduler's one issue a cycle, so that every job starts before its user's next
  // slot reaches the slice
  task automatic contract_stream(int stream, int length, output int uci_slots);
    re_t own[$];
    re_t first[$];
    re_t second[$];
    int queued;
    int resume;
    queued = queued_slots[stream];
    resume = 8 * stream;
    for (int position = 0; position < length || own.size() + first.size() + second.size() != 0; position++) begin
      bit opening;
      bit taken;
      re_t re;
      opening = position < length;
      case (position % 4)
        0:
          if (own.size() != 0 || (opening && position >= resume)) begin
            taken = take_re(own, stream, opening, re);
            if (re.last) resume = position + 16;
          end else begin
            taken = take_re(second, stream + 2 * SLICES, opening, re);
          end
        2: taken = take_re(second, stream + 2 * SLICES, opening, re);
        default: taken = take_re(first, stream + SLICES, opening, re);
      endcase
      if (taken) stream_queue[stream].push_back(re);
    end
    uci_slots = queued_slots[stream] - queued;
  endtask

  // the part-1 result of every slot of user s once its CSI part-1 words have left, with rank entries
  // 0 and 1 in turn unless a rank is given
  task automatic send_after_csi1(int user, int count, int rank = -1, int slack = 60000);
    placement place;
    user_state state;
    int last_csi1;
    int ended;
    place = new(model.users[user].next_cfg);
    last_csi1 = 0;
    for (int sc = 0; sc < place.width; sc++)
      if ((place.flags[0][sc] & FLAG_CSI1) != 0) last_csi1 = sc;
    state = model.users[user];
    ended = slots_ended[user];
    for (int i = 0; i < count; i++) begin
      bit waiting;
      while (!(state.in_slot && slots_ended[user] == ended + i)) @(posedge clk);
      do begin
        @(posedge clk);
        waiting = state.k == 0 && state.sc <= last_csi1;
        foreach (state.direct_uci[j])
          if (state.direct_uci[j].tag[7:6] == KIND_CSI1) waiting = 1;
      end while (waiting);
      send_result(user, rank < 0 ? i % 2 : rank, 0, state.slot, slack);
    end
  endtask

  // user s has one RE in four of its stream, so its UCI keeps to the contract whatever its slots
  // hold, and the input must never wait while a job sends its held CSI part 2 beside the direct
  // words of the user's next slot. User s's slots are 780 cycles apart, and the window holds the
  // first job, about 800 cycles in, with the start of the next slot
  task automatic held_csi2_rate_case();
    localparam int WARM_UP = 600;
    localparam int WINDOW = 600;
    int uci_slots[STREAMS];
    int waits;
    watchdog_cycles = cycle + 60000;
    for (int s = 0; s < SLICES; s++) begin
      configure(s, held_csi2_config(s));
      for (int user = s + SLICES; user < NUM_USERS; user += SLICES) begin
        user_config cfg;
        cfg = base_config(user, 2, 4, 0, 3, 14'h0);
        cfg.regs[2] = 0;
        configure(user, cfg);
      end
    end
    set_threshold(0);
    enable();

    for (int s = 0; s < STREAMS; s++) contract_stream(s, WARM_UP + WINDOW, uci_slots[s]);
    for (int s = 0; s < SLICES; s++) begin
      automatic int user = s;
      generators++;
      fork
        begin
          send_after_csi1(user, uci_slots[user]);
          generators--;
        end
      join_none
    end
    wait_cycles(WARM_UP);
    measure_full_only = 1;
    measuring = 1;
    wait_cycles(WINDOW);
    measuring = 0;
    while (generators != 0) @(posedge clk);
    wait_drain(6000, "held CSI part 2 under the contract");
    report_stalls("held CSI part 2");
    waits = 0;
    foreach (stall_cycles[s]) waits += stall_cycles[s];
    info($sformatf("held CSI part 2: window of %0d cycles, %0d REs, %0d stream-cycles of input wait",
                   measure_cycles, measure_res, waits));
    $display("FIGURE held_csi2_re_per_cycle %s", rate(measure_res, measure_cycles));
    if (measure_cycles != WINDOW)
      fail($sformatf("held CSI part 2: streams full for only %0d cycles of the window", measure_cycles));
    if (measure_res < 8 * measure_cycles)
      fail($sformatf("held CSI part 2 under the contract: %s REs a cycle, %0d stream-cycles of input wait, the contract owes 8",
                     rate(measure_res, measure_cycles), waits));
    check_counters("held CSI part 2", 0);
  endtask

  // each reset alone in mid-traffic
  task automatic test_resets();
    bit [31:0] value;
    bit error;
    bit [31:0] unused;
    longint released;
    watchdog_cycles = 120000;
    for (int u = 0; u < 8; u++) begin
      configure(u, workload_config(u));
      result_mode[u] = 1;
    end
    set_threshold(0);
    enable();
    for (int s = 0; s < STREAMS; s++) begin
      push_slot(s, s);
      push_slot(s, s);
    end
    wait_cycles(300);

    // core reset alone
    #0.13 rst_n = 1'b0;
    reset_window = 1;
    for (int s = 0; s < STREAMS; s++) stream_queue[s].delete();
    result_queue.delete();
    wait_cycles(RESET_ACTS);
    model.core_reset(cycle);
    for (int u = 0; u < NUM_USERS; u++) queued_slots[u] = 0;
    quiet = 1;
    reset_window = 0;
    for (int s = 0; s < STREAMS; s++) begin
      if (!presenting[s]) begin
        presented[s] = '{user: s, symbol: 0, subcarrier: 0, last: 0, data: 64'h1122_3344_5566_7788, gap: 0};
        presenting[s] = 1;
      end
    end
    if (!result_presenting) begin
      result_presented.data = part1_word(2, 0, 0, 0, 100);
      result_presenting = 1;
    end
    apb_expect(ADDR_CORE_STATUS, 32'h1, "CORE_STATUS in core reset");
    apb_expect(ADDR_ID, ID_VALUE, "ID in core reset");
    apb_access(0, ADDR_CTRL, 0, value, error);
    if (!error || value != 0) fail($sformatf("core read in core reset: pslverr %0b prdata %08h", error, value));
    apb_access(1, ADDR_URGENT, 32'h55, unused, error);
    if (!error) fail("core write in core reset completed without pslverr");
    wait_cycles(30);
    #0.29 rst_n = 1'b1;
    released = cycle;
    apb_access(0, ADDR_CTRL, 0, value, error);
    if (value != 0) fail($sformatf("CTRL read in the first cycle after the core reset: %08h", value));
    info($sformatf("first access after the core reset: pslverr %0b", error));
    apb_access(1, ADDR_CTRL, 32'h0, unused, error);
    wait_cycles(60);
    model.core_reset(released + 4);
    apb_expect(ADDR_CORE_STATUS, 32'h0, "CORE_STATUS after the core reset");
    apb_expect(ADDR_URGENT, 32'h0, "URGENT_THRESHOLD after the core reset");
    apb_expect(user_address(3, 0), 32'h0, "user configuration after the core reset");
    apb_expect(ADDR_CTRL, 32'h0, "CTRL after the core reset");
    check_counters("after the core reset");
    for (int s = 0; s < STREAMS; s++) presenting[s] = 0;
    result_presenting = 0;
    @(posedge clk);

    for (int u = 0; u < 8; u++) configure(u, workload_config(u));
    enable();
    for (int s = 0; s < STREAMS; s++) begin
      automatic int stream = s;
      generators++;
      fork
        begin
          int users[$];
          users = '{stream};
          stream_slots(stream, users, 3, 0);
          generators--;
        end
      join_none
    end
    wait_cycles(500);

    // apb reset alone, abandoning a core write
    @(posedge apb_pclk);
    #1;
    apb_psel = 1'b1;
    apb_pwrite = 1'b1;
    apb_paddr = user_address(NUM_USERS - 1, 1);
    apb_pwdata = 32'h0000_0010;
    @(posedge apb_pclk);
    #1;
    apb_penable = 1'b1;
    @(posedge apb_pclk);
    #1.7 apb_presetn = 1'b0;
    @(posedge apb_pclk);
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    repeat (12) @(posedge apb_pclk);
    #2.1 apb_presetn = 1'b1;
    apb_expect(user_address(3, 0), model.users[3].next_cfg.regs[0], "first access after the APB reset");
    apb_expect(ADDR_ID, ID_VALUE, "ID after the APB reset");
    apb_read(user_address(NUM_USERS - 1, 1), value, error);
    if (error || (value != 0 && value != 32'h10))
      fail($sformatf("abandoned write left %08h, pslverr %0b", value, error));
    model.cfg_write(NUM_USERS - 1, 1, value);
    set_threshold(0);
    apb_expect(ADDR_URGENT, 32'h0, "URGENT_THRESHOLD after the APB reset");
    while (generators != 0) @(posedge clk);
    wait_drain(20000, "resets");
    check_counters("resets");
    read_across_core_reset();
  endtask

  // a core register read that meets a core reset
  // rst_n falls a given number of core cycles after the setup phase of a read of URGENT_THRESHOLD,
  // from before the core sees the request to after the read has completed. Each read must end
  // either with an error and 0 or without one and the register's value
  task automatic read_across_core_reset();
    info("core register reads that meet a core reset");
    for (int delay = 8; delay <= 44; delay++) begin
      bit [31:0] value;
      bit error;
      longint released;
      set_threshold(32'h2C8E);
      if (delay == 8) apb_expect(ADDR_URGENT, 32'h2C8E, "URGENT_THRESHOLD before a read that meets a core reset");
      fork
        apb_read(ADDR_URGENT, value, error);
        begin
          wait (apb_psel === 1'b1);
          repeat (delay) @(posedge clk);
          #0.13 rst_n = 1'b0;
        end
      join
      if (error ? value != 0 : value != 32'h2C8E)
        fail($sformatf("read of URGENT_THRESHOLD with rst_n falling %0d core cycles after its setup phase: pslverr %0b prdata %08h, expected pslverr 1 with 0 or pslverr 0 with 00002c8e",
                       delay, error, value));
      wait_cycles(RESET_ACTS);
      model.core_reset(cycle);
      quiet = 1;
      #0.29 rst_n = 1'b1;
      released = cycle;
      do apb_read(ADDR_CORE_STATUS, value, error);
      while (value[0] && cycle - released < 200);
      if (error || value != 0) fail($sformatf("CORE_STATUS %08h %0d cycles after a core reset", value, cycle - released));
      model.core_reset(released + 4);
    end
  endtask

  // error cases
  task automatic test_errors();
    user_config cfg;
    re_t slot[$];
    bit [31:0] value;
    bit error;
    watchdog_cycles = 100000;
    for (int u = 1; u <= 6; u++) configure(u, workload_config(u));
    cfg = base_config(2, 2, (REGION_CANDIDATES + 88) / 120 + 2, 0, 9, 14'h0);
    cfg.set_csi2(32'h1000, 2000, 4'b0011, REGION_CANDIDATES + 88, 100, 0, 0);
    configure(2, cfg);
    check_sizes(2, "overflow sizes");
    enable();

    // tag out of order, result after the discard
    slot.delete();
    slot = slot_res(model.users[1].next_cfg, 1, rng);
    slot.insert(30, '{user: 1, symbol: 0, subcarrier: 40, last: 0, data: rng.word(), gap: 0});
    queued_slots[1]++;
    foreach (slot[i]) stream_queue[1].push_back(slot[i]);
    wait_slot_end(1, 1);
    wait_cycles(100);
    send_result(1, 0, 0, 0, 4000);

    // tag out of order, result while filling
    slot.delete();
    slot = slot_res(model.users[1].next_cfg, 1, rng);
    slot.insert(200, '{user: 1, symbol: 9, subcarrier: 3, last: 0, data: rng.word(), gap: 0});
    slot[300].gap = 200;
    queued_slots[1]++;
    foreach (slot[i]) stream_queue[1].push_back(slot[i]);
    wait_position(1, 1, 5);
    send_result(1, 0, 0, 1, 4000);
    wait_slot_end(1, 2);

    // a good slot afterwards
    while (!slot_allowed(1)) @(posedge clk);
    push_slot(1, 1);
    wait_slot_end(1, 3);
    send_result(1, 1, 0, 2, 4000, 20);

    // region overflow
    push_slot(2, 2);
    wait_slot_end(2, 1);
    wait_drain(4000, "overflow slot");
    check_user(2, "overflow region");
    send_result(2, 1, 0, 0, 4000);
    wait_drain(4000, "overflow readout");
    apb_expect(user_address(2, 9), 32'h10, "overflow bit", 32'h10);
    apb_write(user_address(2, 9), 32'h10);
    model.users[2].overflow = 0;
    apb_expect(user_address(2, 9), 32'h0, "overflow bit after clearing", 32'h10);

    // no held slot
    send_result(3, 0, 0, 0, 4000);
    send_result(NUM_USERS - 1, 0, 0, 0, 4000);

    // duplicate, back to back, while filling
    // the candidates of this configuration end with symbol 0, and the region with them
    push_slot(4, 4);
    while (!(model.users[4].in_slot && model.users[4].slot_on && model.users[4].slot == 0 &&
             (model.users[4].k > 0 || model.users[4].sc >= 20))) @(posedge clk);
    send_result(4, 1, 0, 0, 4000);
    send_result(4, 1, 0, 0, 4000);
    wait_slot_end(4, 1);

    // the same result again once the job has read the region, which the slice no longer holds
    wait_drain(4000, "duplicate's job");
    send_result(4, 1, 0, 0, 4000);

    // failed CSI part-1 CRC
    push_slot(5, 5);
    wait_slot_end(5, 1);
    send_result(5, 1, 1, 0, 4000, 30);

    // late result after the next slot started
    push_slot(6, 6);
    push_slot(6, 6);
    wait_slot_end(6, 1);
    wait_position(6, 1, 1);
    send_result(6, 0, 0, 0, 4000);
    wait_slot_end(6, 2);
    send_result(6, 0, 0, 1, 4000, 20);

    // words of an unconfigured user
    for (int i = 0; i < 10; i++)
      stream_queue[7].push_back('{user: 15, symbol: 0, subcarrier: i, last: i == 9, data: rng.word(), gap: 0});
    queued_slots[15]++;
    wait_slot_end(15, 1);
    configure(15, workload_config(15));
    push_slot(7, 15);
    wait_slot_end(15, 2);
    send_result(15, 0, 0, 0, 4000, 20);

    // words of an unconfigured user in every slice, from the stream of the next slice, so that
    // every slice's drop counter moves before the counters are cleared below
    for (int s = 0; s < SLICES; s++) begin
      int user;
      user = 2 * SLICES + s;
      for (int i = 0; i < 6; i++)
        stream_queue[(s + 1) % STREAMS].push_back('{user: user, symbol: 0, subcarrier: i, last: i == 5,
                                                    data: rng.word(), gap: 0});
      queued_slots[user]++;
    end
    for (int s = 0; s < SLICES; s++) wait_slot_end(2 * SLICES + s, 1);

    wait_drain(20000, "errors");
    for (int u = 1; u <= 6; u++) check_user(u, "errors");
    check_counters("errors");

    // registers
    apb_expect(ADDR_ID, ID_VALUE, "ID");
    apb_expect(ADDR_CORE_STATUS, 32'h0, "CORE_STATUS");
    expect_unmapped(16'h0008);
    expect_unmapped(16'h011C);
    expect_unmapped(ADDR_SLICE + 16'h10);
    expect_unmapped(user_address(5, 12));
    expect_unmapped(ADDR_USER + 64 * NUM_USERS);
    apb_write(user_address(NUM_USERS - 2, 1), 32'hFFFF_FFFF);
    model.cfg_write(NUM_USERS - 2, 1, 32'hFFFF_FFFF);
    check_config(NUM_USERS - 2, "reserved bits");
    apb_write(ADDR_PART1_DROPPED, 32'h0);
    model.clear_counter(ADDR_PART1_DROPPED);
    apb_write(ADDR_SLICE + 32 * 1, 32'h1234);
    model.clear_counter(ADDR_SLICE + 32 * 1);
    apb_write(ADDR_SLICE + 32 * 6 + 8, 32'h0);
    model.clear_counter(ADDR_SLICE + 32 * 6 + 8);
    check_counters("counters after clearing");
    for (int s = 0; s < SLICES; s++)
      for (int index = 0; index < 4; index++) begin
        apb_write(ADDR_SLICE + 32 * s + 4 * index, 32'h0);
        model.clear_counter(ADDR_SLICE + 32 * s + 4 * index);
      end
    check_counters("every slice counter after clearing");
    apb_read(ADDR_TIME, value, error);
    if (error || value[31:16] != 0 || value[15:0] > model.now() + 2 || value[15:0] + 2 < model.now())
      fail($sformatf("TIME reads %08h, expected about %0d", value, model.now()));
    slice_error_cases();
    first_word_tag_cases();
  endtask

  // earliest deadline, across a wrap of the deadline values
  task automatic test_deadline_wrap();
    int expected[$];
    int users_used[$];
    watchdog_cycles = 100000;
    users_used = '{0, 8, 16, 1, 9, 17, 2, 10, 18};
    foreach (users_used[i]) begin
      user_config cfg;
      int user;
      user = users_used[i];
      cfg = base_config(user, 2, 1, 0, 0, 14'h0);
      cfg.regs[4] = 4;
      cfg.set_csi2(32'h1000, 100, 4'b0001, 8, 0, 0, 0);

      // the holders' 20 words are more than the read buffer and the output stages take, so their
      // jobs keep the readouts busy while the data outputs are held
      if (user >= 16) begin
        cfg = base_config(user, 2, 2, 0, 0, 14'h0);
        cfg.regs[4] = 4;
        cfg.set_csi2(32'h1000, 100, 4'b0001, 20, 0, 0, 0);
      end
      configure(user, cfg);
    end
    begin
      user_config cfg;
      cfg = base_config(4, 2, 4, 0, 0, 14'h0);
      cfg.set_csi2(32'h1000, 100, 4'b0001, 40, 0, 0, 0);
      configure(4, cfg);
      cfg = base_config(5, 2, 4, 0, 1, 14'h0);
      cfg.regs[4] = 80;
      configure(5, cfg);
      cfg = base_config(6, 2, 4, 0, 0, 14'h0);
      cfg.regs[4] = 8;
      cfg.set_csi2(32'h1000, 100, 4'b0001, 40, 0, 0, 0);
      configure(6, cfg);
      cfg = base_config(14, 2, 4, 0, 0, 14'h0);
      cfg.regs[4] = 16;
      configure(14, cfg);
    end
    set_threshold(30);
    enable();
    while (model.now() < 40) @(posedge clk);

    // a readout held busy on slices 0 to 2 by its data output
    for (int s = 0; s < 3; s++) begin
      dat_hold[s] = 1;
      push_slot(s, 16 + s);
    end
    for (int s = 0; s < 3; s++) wait_slot_end(16 + s, 1);
    for (int s = 0; s < 3; s++) send_result(16 + s, 0, 1, 0, 5000, 20);
    wait_results();
    for (int s = 0; s < 3; s++) begin
      push_slot(s, s);
      push_slot(s + 3, s + 8);
    end
    for (int s = 0; s < 3; s++) begin
      wait_slot_end(s, 1);
      wait_slot_end(s + 8, 1);
    end
    wait_cycles(40);

    // one phase of the time unit for every result, so that arrival times are equal
    while ((cycle - model.time_origin) % 64 < 10 || (cycle - model.time_origin) % 64 > 40) @(posedge clk);
    send_result(0, 0, 0, 0, 3);
    send_result(8, 0, 0, 0, 65500);
    send_result(9, 0, 0, 0, 200);
    send_result(1, 0, 0, 0, 200);
    send_result(2, 0, 0, 0, 500);
    send_result(10, 0, 0, 0, 300);
    wait_results();
    while (!model.users[0].overdue) @(posedge clk);
    wait_cycles(200);
    for (int s = 0; s < 3; s++) job_order[s].delete();
    foreach (seen_held[u]) seen_held[u] = 0;
    for (int s = 0; s < 3; s++) begin
      dat_hold[s] = 0;
      wait_slice(s, 4000, $sformatf("deadline order slice %0d", s));
    end
    expected = '{16, 0, 8};
    check_order(0, expected);
    expected = '{17, 1, 9};
    check_order(1, expected);
    expected = '{18, 10, 2};
    check_order(2, expected);

    // urgent by threshold alone
    push_slot(1, 1);
    wait_slot_end(1, 2);
    send_result(1, 0, 0, 1, 10, 10);
    wait_drain(2000, "urgent by threshold");

    // merge share: urgent part 2 of slice 4 against part 1 of slice 5
    // slice 5's input waits on its CSI part-1 words, so both slices are in the first class
    uci_hold[1] = 1;
    push_slot(4, 4);
    wait_slot_end(4, 1);
    send_result(4, 0, 0, 0, 5, 10);
    wait_results();
    push_slot(5, 5);
    wait_cycles(300);
    release_merge("merge share against part 1");
    check_merge_share("merge share against part 1", 5, 1, 0);

    // merge share: urgent part 2 of slice 4 against part 2 of slice 6
    // slice 6's CSI part 1 has left before the hold and it has no write, so no input waits on
    // its held words and they take the second class. User 4's words reach the held merge first,
    // so the words that it grants before the release are all urgent
    push_slot(4, 4);
    push_slot(6, 6);
    wait_slot_end(4, 2);
    wait_slot_end(6, 1);
    wait_drain(2000, "merge share, part 2 slots");
    uci_hold[1] = 1;
    send_result(4, 0, 0, model.users[4].slot, 5);
    wait_results();
    wait_cycles(100);
    send_result(6, 0, 0, model.users[6].slot, 4000);
    wait_results();
    wait_cycles(300);
    release_merge("merge share against part 2");
    check_merge_share("merge share against part 2", 6, 3, 0);

    // merge share: urgent part 2 of slice 4 against part 2 of slice 6 with part 1 behind it
    // user 14's CSI part-1 words wait in slice 6's FIFO behind user 6's held words, which take the
    // first class by uci_priority alone until a direct word reaches the merge's stage
    push_slot(4, 4);
    push_slot(6, 6);
    wait_slot_end(4, 3);
    wait_slot_end(6, 2);
    wait_drain(2000, "merge share, slots with part 1 behind");
    uci_hold[1] = 1;
    send_result(4, 0, 0, model.users[4].slot, 5);
    wait_results();
    wait_cycles(100);
    send_result(6, 0, 0, model.users[6].slot, 4000);
    wait_results();
    wait_cycles(100);
    push_slot(6, 14);
    wait_cycles(300);
    release_merge("merge share against part 2 with part 1 behind");
    check_merge_share("merge share against part 2 with part 1 behind", 6, 1, 4);

    // merge share on stream 0: urgent part 2 of slice 3 against part 2 of slice 2
    // as the second burst, with users 3 and 18. User 18 has seven CSI part-1 REs, which leave before
    // each hold, so the merge's stage has passed an odd number of slice 2's direct words between
    // the two rounds
    begin
      user_config cfg;
      cfg = base_config(3, 2, 4, 0, 0, 14'h0);
      cfg.set_csi2(32'h1000, 100, 4'b0001, 40, 0, 0, 0);
      configure(3, cfg);
      cfg = base_config(18, 2, 4, 0, 0, 14'h0);
      cfg.regs[4] = 7;
      cfg.set_csi2(32'h1000, 100, 4'b0001, 40, 0, 0, 0);
      configure(18, cfg);
    end
    for (int round = 0; round < 2; round++) begin
      string what;
      what = $sformatf("merge share on stream 0, round %0d", round);
      push_slot(3, 3);
      push_slot(2, 18);
      wait_slot_end(3, slots_ended[3] + queued_slots[3]);
      wait_slot_end(18, slots_ended[18] + queued_slots[18]);
      wait_drain(2000, {what, ", part 2 slots"});
      uci_hold[0] = 1;
      send_result(3, 0, 0, model.users[3].slot, 5);
      wait_results();
      wait_cycles(100);
      send_result(18, 0, 0, model.users[18].slot, 4000);
      wait_results();
      wait_cycles(300);
      release_merge(what, 0);
      check_merge_share(what, 2, 3, 0, 3);
    end
    check_counters("deadline", 0);
    held_buffer_cases();
  endtask

  function automatic void check_order(int slice, int expected[$]);
    string seen;
    string wanted;
    bit same;
    int order[$];
    seen = "";
    wanted = "";
    order = job_order[slice];
    foreach (order[i]) seen = {seen, $sformatf(" %0d", order[i])};
    foreach (expected[i]) wanted = {wanted, $sformatf(" %0d", expected[i])};
    same = seen == wanted;
    info($sformatf("slice %0d jobs in the order%s", slice, seen));
    if (!same) fail($sformatf("slice %0d issued jobs in the order%s, expected%s", slice, seen, wanted));
  endfunction

  task automatic release_merge(string what, int stream = 1);
    uci_record.delete();
    record_stream = stream;
    record_uci = 1;
    uci_hold[stream] = 0;
    wait_drain(4000, what);
    record_uci = 0;
  endtask

  // the words of the released UCI stream, user `urgent_user`'s urgent CSI part 2 against the words that
  // are not urgent of slice `slice`, of which at least `held_ahead` held words come before the first
  // direct one. Both slices hold words until one of them runs out, so exactly `run` urgent words
  // must pass between two words of `slice`, until its last direct word if it has any. The run before
  // the first word of `slice`, which holds the words granted before the release, is left out
  function automatic void check_merge_share(string what, int slice, int run, int held_ahead, int urgent_user = 4);
    int urgent;
    int first_other;
    int last_other;
    int last_direct;
    int last_urgent;
    int held_first;
    int end_word;
    int checked;
    first_other = -1;
    last_other = -1;
    last_direct = -1;
    last_urgent = -1;
    held_first = 0;
    foreach (uci_record[i]) begin
      logic [27:0] tag;
      tag = uci_record[i];
      if (tag[5:0] == urgent_user && tag[7:6] == KIND_CSI2 && tag[26]) begin
        last_urgent = i;
      end else if (tag[2:0] == slice && !tag[26]) begin
        if (first_other < 0) first_other = i;
        last_other = i;
        if (tag[7:6] != KIND_CSI2) last_direct = i;
        else if (last_direct < 0) held_first++;
      end else begin
        fail($sformatf("%s: word %0d of the record has tag %07h, not one of the two slices'", what, i, tag));
      end
    end

    end_word = last_direct >= 0 ? last_direct : last_other;
    if (last_urgent < end_word) end_word = last_urgent;
    urgent = 0;
    checked = 0;
    for (int i = first_other + 1; i <= end_word && first_other >= 0; i++) begin
      if (uci_record[i][5:0] == urgent_user) begin
        urgent++;
        if (urgent == run + 1)
          fail($sformatf("%s: %0d urgent words in a row at word %0d while slice %0d waited", what, urgent, i, slice));
      end else begin
        if (urgent != run)
          fail($sformatf("%s: %0d urgent words between two of slice %0d at word %0d, expected %0d", what, urgent,
                         slice, i, run));
        urgent = 0;
        checked++;
      end
    end
    info($sformatf("%s: %0d words, %0d of slice %0d checked between words %0d and %0d, %0d held before its first direct word",
                   what, uci_record.size(), checked, slice, first_other, end_word, held_first));
    if (checked < 8)
      fail($sformatf("%s: only %0d words of slice %0d met urgent words (%0d words)", what, checked, slice,
                     uci_record.size()));
    if (held_first < held_ahead)
      fail($sformatf("%s: %0d held words of slice %0d before its first direct word, expected at least %0d", what, held_first,
                     slice, held_ahead));
  endfunction

  // HARQ-ACK shapes on every slice
  // for users 8 to 15 CSI part 1 fills symbol 0 and HARQ-ACK of many bits fills symbols 2 and 3,
  // so part 2 starts in symbol 4 beside the end of HARQ-ACK. Users 16 to 23 start before their
  // HARQ-ACK symbol and end the reserved REs at stride 4 in symbol 3, where CSI part 1 ends too
  task automatic harq_shape_cases();
    int users[$];
    for (int s = 0; s < SLICES; s++) begin
      user_config cfg;
      cfg = base_config(SLICES + s, 2, 2, 0, 6, 14'b10);
      set_ack(cfg, 3, 58, 0);
      cfg.regs[4] = 24;
      cfg.set_csi2(32'h1000, 100, 4'b0011, 10, 30, 0, 0);
      configure(SLICES + s, cfg);
      cfg = base_config(2 * SLICES + s, 4, 2, 0, 5, 14'b10);
      set_ack(cfg, s % 2 + 1, 3, 30);
      cfg.regs[4] = 34;
      cfg.set_csi2(32'h1000, 100, 4'b0011, 30, 40, 0, 0);
      configure(2 * SLICES + s, cfg);
      users.push_back(SLICES + s);
      users.push_back(2 * SLICES + s);
    end
    foreach (users[i]) push_slot(users[i] % STREAMS, users[i]);
    foreach (users[i]) wait_slot_end(users[i], slots_ended[users[i]] + queued_slots[users[i]]);
    wait_drain(4000, "harq shapes");
    foreach (users[i]) check_user(users[i], "harq shapes");
    foreach (users[i]) send_result(users[i], i / 2 % 2, 0, model.users[users[i]].slot, 4000);
    wait_drain(4000, "harq shape jobs");
    foreach (users[i]) check_user(users[i], "harq shape jobs");
    check_counters("harq shapes");
  endtask

  // part-2 end symbols on every slice
  // entry 0 holds one RE, so its only word ends the first pass, and entry 1 ends last, in
  // symbol 5. A second slot holds a single candidate and has a failed part 1
  task automatic end_symbol_cases();
    int users[$];
    watchdog_cycles = cycle + 70000;
    for (int s = 0; s < SLICES; s++) begin
      user_config cfg;
      cfg = base_config(2 * SLICES + s, 2, 1, 0, 6, 14'h0);
      cfg.set_csi2(32'h1000, 200, 4'b1111, 1, 62, 30, 50);
      configure(2 * SLICES + s, cfg);
      users.push_back(2 * SLICES + s);
    end
    foreach (users[i]) push_slot(users[i] % STREAMS, users[i]);
    foreach (users[i]) wait_slot_end(users[i], slots_ended[users[i]] + queued_slots[users[i]]);
    wait_drain(3000, "end symbols");
    foreach (users[i]) send_result(users[i], 0, 0, model.users[users[i]].slot, 4000);
    wait_drain(4000, "end symbol jobs");

    foreach (users[i]) begin
      user_config cfg;
      cfg = model.users[users[i]].next_cfg.copy();
      cfg.set_csi2(32'h1000, 200, 4'b0001, 1, 0, 0, 0);
      configure(users[i], cfg);
    end
    foreach (users[i]) push_slot(users[i] % STREAMS, users[i]);
    foreach (users[i]) wait_slot_end(users[i], slots_ended[users[i]] + queued_slots[users[i]]);
    wait_drain(3000, "single candidate");
    foreach (users[i]) send_result(users[i], 0, 1, model.users[users[i]].slot, 4000);
    wait_drain(3000, "single candidate jobs");
    foreach (users[i]) check_user(users[i], "single candidate");

    // CSI part 1 ends in each symbol in turn and leaves six REs of it to part 2
    foreach (users[i]) begin
      user_config cfg;
      cfg = base_config(users[i], 2, 1, 0, 13, 14'h0);
      cfg.set_csi2(32'h1000, 200, 4'b0001, 12, 0, 0, 0);
      configure(users[i], cfg);
    end
    for (int symbol = 0; symbol < 14; symbol++) begin
      foreach (users[i]) begin
        user_config cfg;
        cfg = model.users[users[i]].next_cfg.copy();
        cfg.regs[4] = 12 * symbol + 6;
        configure(users[i], cfg);
      end
      foreach (users[i]) push_slot(users[i] % STREAMS, users[i]);
      foreach (users[i]) wait_slot_end(users[i], slots_ended[users[i]] + queued_slots[users[i]]);
      wait_drain(2000, $sformatf("CSI part 1 to symbol %0d", symbol));
      foreach (users[i]) send_result(users[i], 0, 0, model.users[users[i]].slot, 4000);
      wait_drain(2000, $sformatf("jobs after CSI part 1 to symbol %0d", symbol));
    end

    // entry s mod 4 of slice s alone reaches symbols 9 to 13 and ends in symbol 13, after entries
    // that end in symbols 0, 3 and 8, so that a symbol missed by its end compare loses candidates
    foreach (users[i]) begin
      user_config cfg;
      int counts[RANKS];
      counts[i % RANKS] = 160;
      counts[(i + 1) % RANKS] = 6;
      counts[(i + 2) % RANKS] = 40;
      counts[(i + 3) % RANKS] = 100;
      cfg = model.users[users[i]].next_cfg.copy();
      cfg.regs[4] = 0;
      cfg.set_csi2(32'h1000, 200, 4'b1111, counts[0], counts[1], counts[2], counts[3]);
      configure(users[i], cfg);
    end
    foreach (users[i]) push_slot(users[i] % STREAMS, users[i]);
    foreach (users[i]) wait_slot_end(users[i], slots_ended[users[i]] + queued_slots[users[i]]);
    wait_drain(2000, "last entry alone");
    foreach (users[i]) send_result(users[i], (i + 1) % RANKS, 0, model.users[users[i]].slot, 4000);
    wait_drain(3000, "jobs of the last entry alone");
    check_counters("end symbols");
  endtask

  // tag errors and region overflow on every slice
  // entry 0 fills 700 of the 1368 REs of the symbol and entry 1 takes ordinals 0 and 684, so the
  // full region holds one word of entry 1, which must end its first pass
  task automatic slice_error_cases();
    int users[SLICES] = '{8, 9, 10, 11, 12, 13, 14, 7};
    for (int s = 0; s < SLICES; s++) begin
      user_config cfg;
      cfg = base_config(users[s], 2, 114, 0, 0, 14'h0);
      cfg.set_csi2(32'h1000, 2000, 4'b0011, 700, 2, 0, 0);
      configure(users[s], cfg);
    end

    for (int s = 0; s < SLICES; s++) begin
      re_t slot[$];
      slot = slot_res(model.users[users[s]].next_cfg, users[s], rng);
      slot.insert(30, '{user: users[s], symbol: 0, subcarrier: 40, last: 0, data: rng.word(), gap: 0});
      queued_slots[users[s]]++;
      foreach (slot[i]) stream_queue[s].push_back(slot[i]);
    end
    for (int s = 0; s < SLICES; s++) wait_slot_end(users[s], slots_ended[users[s]] + queued_slots[users[s]]);
    wait_drain(4000, "bad slots");
    for (int s = 0; s < SLICES; s++) check_user(users[s], "bad slot");
    for (int s = 0; s < SLICES; s++) send_result(users[s], 1, 0, model.users[users[s]].slot, 4000);
    wait_drain(2000, "results of bad slots");

    for (int s = 0; s < SLICES; s++) push_slot(s, users[s]);
    for (int s = 0; s < SLICES; s++) wait_slot_end(users[s], slots_ended[users[s]] + queued_slots[users[s]]);
    wait_drain(4000, "full regions");
    for (int s = 0; s < SLICES; s++) check_user(users[s], "full region");
    for (int s = 0; s < SLICES; s++) send_result(users[s], 1, 0, model.users[users[s]].slot, 4000);
    wait_drain(8000, "full region jobs");
    for (int s = 0; s < SLICES; s++) begin
      apb_expect(user_address(users[s], 9), 32'h10, "overflow bit after the full region's job", 32'h10);
      apb_write(user_address(users[s], 9), 32'h10);
      model.users[users[s]].overflow = 0;
    end
    check_counters("slice errors");
  endtask

  // a wrong tag on the word that would open a slot
  // user 0 sends UL-SCH only, so every RE of the slot behind the bad word leaves at once and shows
  // the sequence that descrambled it. The second round changes Qm, the placement and c_init
  // between the slots and adds CSI part 1
  task automatic first_word_tag_cases();
    user_config cfg;
    info("tag errors on the first word of a slot");
    cfg = base_config(0, 2, 1, 0, 1, 14'h0);
    configure(0, cfg);
    for (int round = 0; round < 2; round++) begin
      re_t slot[$];
      int ended;
      ended = slots_ended[0];
      slot = slot_res(model.users[0].next_cfg, 0, rng);
      queued_slots[0]++;
      foreach (slot[i]) stream_queue[0].push_back(slot[i]);
      if (round == 1) begin
        wait_slot_end(0, ended + 1);
        cfg = base_config(0, 4, 1, 0, 2, 14'h0);
        cfg.set_scramble(16'h1D3B, 613);
        cfg.regs[4] = 6;
        configure(0, cfg);
      end
      stream_queue[0].push_back('{user: 0, symbol: 1, subcarrier: 5, last: 0, data: rng.word(), gap: 0});
      slot = slot_res(model.users[0].next_cfg, 0, rng);
      queued_slots[0]++;
      foreach (slot[i]) stream_queue[0].push_back(slot[i]);
      wait_slot_end(0, ended + 2);
    end
    wait_drain(2000, "tag error on the first word of a slot");
    check_counters("tag error on the first word of a slot", 0);
  endtask

  // a job starts while the last job's words wait in the read buffer
  // the outputs pass one word at a time, so the last job ends with its buffer full. Its words
  // must keep their own urgency and their own LLR 7 rule, and the next job must still read its
  // first word. One of the two jobs on each slice is 256QAM, which keeps LLR 7, and the other
  // QPSK, which clears it
  task automatic held_buffer_cases();
    for (int s = 0; s < SLICES; s++) begin
      user_config cfg;
      cfg = base_config(2 * SLICES + s, s % 2 == 0 ? 2 : 8, 4, 0, 0, 14'h0);
      cfg.set_csi2(32'h1000, 100, 4'b0001, 40, 0, 0, 0);
      configure(2 * SLICES + s, cfg);
      cfg = base_config(SLICES + s, s % 2 == 0 ? 8 : 2, 1, 0, 0, 14'h0);
      cfg.set_csi2(32'h1000, 100, 4'b0001, 6, 0, 0, 0);
      configure(SLICES + s, cfg);
    end

    for (int round = 0; round < 2; round++) begin
      bit waiting;
      for (int s = 0; s < SLICES; s++) begin
        push_slot(s, 2 * SLICES + s);
        push_slot(s, SLICES + s);
      end
      for (int s = 0; s < SLICES; s++) wait_slot_end(SLICES + s, slots_ended[SLICES + s] + queued_slots[SLICES + s]);
      wait_drain(3000, "held buffer slots");

      // round 0 holds the data outputs behind failed part-1 results, and both jobs send to the
      // data output, because the model orders the jobs of a slice by their words. Round 1 holds
      // the UCI streams
      if (round == 0) dat_hold = '1;
      else uci_hold = 2'b11;
      for (int s = 0; s < SLICES; s++) send_result(2 * SLICES + s, 0, round == 0, model.users[2 * SLICES + s].slot, 4000);
      wait_results();
      wait_cycles(30);
      for (int s = 0; s < SLICES; s++) send_result(SLICES + s, 0, round == 0, model.users[SLICES + s].slot, round == 0 ? 4000 : 5);
      wait_results();
      do begin
        waiting = 0;
        for (int s = 0; s < SLICES; s++) begin
          int user;
          user = 2 * SLICES + s;
          if (round == 0 && model.users[user].held_data.size() != 0) begin
            dat_passes[s] = 1;
            waiting = 1;
          end
          if (round == 1 && model.users[user].held_csi2.size() != 0) begin
            uci_passes[s / 4] = 1;
            waiting = 1;
          end
        end
        wait_cycles(round == 0 ? 40 : 16);
      end while (waiting && cycle < watchdog_cycles);
      dat_hold = '0;
      uci_hold = '0;
      wait_drain(3000, "held buffer jobs");
    end
    check_counters("held buffer");
  endtask

  // cases from the specification and the protocol models
  task automatic test_model_cases();
    user_config first_cfg;
    user_config second_cfg;
    watchdog_cycles = 100000;
    first_cfg = workload_config(2);
    configure(2, first_cfg);
    second_cfg = base_config(2, 6, 3, 1, 8, 14'b1000);
    set_ack(second_cfg, 1, 3, 12);
    second_cfg.regs[4] = 7;
    second_cfg.set_csi2(32'h1800, 90, 4'b0110, 9, 14, 22, 5);
    begin
      user_config cfg;
      cfg = base_config(4, 4, 1, 0, 1, 14'h0);
      cfg.set_csi2(32'h1000, 100, 4'b0001, 24, 0, 0, 0);
      configure(4, cfg);
    end
    for (int u = 5; u <= 7; u++) begin
      user_config cfg;
      cfg = base_config(u, 4, 4, 0, 5, 14'h0);
      cfg.regs[4] = 6;
      cfg.set_csi2(32'h1000, 200, 4'b0011, 120, 60, 0, 0);
      if (u == 7) cfg.set_csi2(32'h1000, 200, 4'b0000, 0, 0, 0, 0);
      configure(u, cfg);
    end
    begin
      user_config cfg;
      cfg = base_config(3, 2, 4, 0, 0, 14'h0);
      cfg.set_csi2(32'h1000, 100, 4'b0001, 48, 0, 0, 0);
      configure(3, cfg);
      cfg = base_config(11, 4, 1, 0, 0, 14'h0);
      cfg.set_csi2(32'h1000, 100, 4'b0001, 11, 0, 0, 0);
      configure(11, cfg);
      cfg = base_config(19, 2, 2, 0, 0, 14'h0);
      configure(19, cfg);
    end
    enable();

    // configuration rewritten between back-to-back slots
    push_slot(2, 2);
    wait_position(2, 0, 3);
    configure(2, second_cfg);
    check_sizes(2, "rewritten configuration");
    wait_slot_end(2, 1);
    send_result(2, 1, 0, 0, 4000);
    while (first_held_cycle[2] < 0) @(posedge clk);
    push_slot(2, 2);
    wait_slot_end(2, 2);
    send_result(2, 2, 0, 1, 4000, 10);
    wait_drain(6000, "rewritten configuration");
    check_config(2, "rewritten configuration");

    // next slot while the job reads the region
    push_slot(5, 5);
    wait_slot_end(5, 1);
    wait_drain(2000, "slot before the held readout");
    dat_hold[5] = 1;
    send_result(5, 1, 0, 0, 4000, 10);
    while (first_csi2_cycle[5] < 0) @(posedge clk);
    push_slot(5, 5);
    wait_cycles(400);
    dat_hold[5] = 0;
    wait_slot_end(5, 2);
    send_result(5, 0, 0, 1, 4000, 10);
    wait_drain(6000, "next slot during readout");

    protocol_cases();
    slot_behind_accepted_result();

    wait_drain(6000, "model cases");
    for (int u = 5; u <= 7; u++) check_user(u, "model cases");
    check_counters("model cases");
  endtask

  // each counterexample of the protocol models becomes one case here
  task automatic protocol_cases();
    // job of a region with no candidate
    push_slot(7, 7);
    wait_slot_end(7, 1);
    send_result(7, 0, 0, 0, 4000, 10);
    wait_drain(2000, "empty region");
    check_user(7, "empty region after its job");

    // result while the region fills, then a slot of another user of the slice
    push_slot(6, 6);
    wait_position(6, 0, 2);
    send_result(6, 1, 0, 0, 4000);
    wait_slot_end(6, 1);
    while (first_held_cycle[6] < 0) @(posedge clk);
    push_slot(6, 6);
    wait_slot_end(6, 2);
    wait_cycles(100);
    send_result(6, 0, 1, 1, 4000);
    wait_drain(4000, "result while filling");

    // a discarded slot whose writes are still queued when the next slot starts
    push_slot(4, 4);
    push_slot(4, 4);
    wait_slot_end(4, 2);
    send_result(4, 0, 0, 1, 4000, 10);
    wait_drain(2000, "discard behind queued writes");
    check_user(4, "discard behind queued writes");

    // next slot held behind a stalled word while the old region's entry becomes eligible
    // user 3 keeps the readout of slice 3 busy behind the held UCI stream. User 19 sends only
    // UL-SCH, which fills the held data path, and words are let through one at a time until all
    // eleven candidates of user 11 are held, so that its last word, UL-SCH, stops at the head of
    // the classified words with the first word of the next slot behind it. The next slot has
    // another configuration. The region is claimed, so it shows complete, and once the readout
    // is freed its job reads it with its own slot's configuration before the next slot's start
    // reaches the store.
    push_slot(3, 3);
    wait_slot_end(3, 1);
    wait_drain(2000, "busy readout slot");
    uci_hold[0] = 1;
    send_result(3, 0, 0, 0, 4000);
    wait_results();
    wait_cycles(60);
    dat_hold[3] = 1;
    push_slot(3, 19);
    push_slot(3, 11);
    begin
      bit [31:0] value;
      bit error;
      int passes;
      passes = 0;
      value = 0;
      while (value[25:16] != 11 && passes < 40) begin
        pass_data_word(3);
        passes++;
        wait_cycles(40);
        apb_read(user_address(11, 9), value, error);
      end
      info($sformatf("user 11 holds %0d candidates after %0d words let through", value[25:16], passes));
      if (value[25:16] != 11) fail("held data path: user 11's candidates never all reached the banks");
    end
    send_result(11, 0, 0, 0, 4000);
    wait_results();
    begin
      user_config cfg;
      cfg = base_config(11, 2, 1, 0, 0, 14'h0);
      cfg.set_csi2(32'h1000, 100, 4'b0001, 6, 0, 0, 0);
      configure(11, cfg);
    end
    model.hold_starts(3);
    push_slot(3, 11);
    while (model.users[11].slot != 1 && last_accepted_cycle[11] + 400 > cycle) @(posedge clk);
    wait_cycles(40);
    if (model.users[11].slot != 1) fail("held data path: the next slot of user 11 never started at the pins");
    if (model.user_status(11) != 32'h000b_0003)
      fail($sformatf("held data path: the model expects USER_STATUS %08h of user 11 rather than held and complete with slot 0 and 11 candidates",
                     model.user_status(11)));
    check_user(11, "region of user 11 after its next slot started");
    uci_hold[0] = 0;
    wait_cycles(300);
    if (first_csi2_cycle[11] < 0 || model.users[11].held_csi2.size() != 0)
      fail("held data path: the claimed region of user 11 was not read once the readout was free");
    dat_hold[3] = 0;
    model.release_starts(3);
    wait_slot_end(11, 2);
    wait_drain(2000, "next slot behind a stalled word");
    check_user(3, "next slot behind a stalled word");
    check_user(11, "next slot behind a stalled word");
    check_user(19, "next slot behind a stalled word");
    check_counters("next slot behind a stalled word", 0);
  endtask

  // next slot right behind a slot whose part-1 result was accepted while it filled
  // the last RE of user 0's slot is held until 20 cycles after the result moves, and the next slot
  // follows it after `gap` idle cycles, within the job's start-up. The region was claimed, so it
  // must be read with its own slot's configuration, which the second round changes for the next slot
  task automatic slot_behind_accepted_result();
    user_config cfg;
    int gaps[2] = '{0, 10};
    info("next slots behind claimed regions");
    cfg = base_config(0, 2, 2, 0, 3, 14'h0);
    cfg.regs[4] = 4;
    cfg.set_csi2(32'h1000, 8191, 4'b0001, 20, 0, 0, 0);
    configure(0, cfg);
    foreach (gaps[i]) begin
      re_t slot[$];
      re_t last;
      int ended;
      string what;
      bit [31:0] stale;
      bit error;
      what = $sformatf("next slot %0d cycles behind a claimed region", gaps[i]);
      apb_read(ADDR_JOBS_STALE, stale, error);
      if (error) fail({what, ": JOBS_STALE read gave pslverr"});
      ended = slots_ended[0];
      slot = slot_res(model.users[0].next_cfg, 0, rng);
      last = slot.pop_back();
      queued_slots[0]++;
      foreach (slot[j]) stream_queue[0].push_back(slot[j]);
      while (stream_queue[0].size() != 0 || presenting[0]) @(posedge clk);

      hold_stream(0, 0, 20);
      last.gap = 16'(gaps[i]);
      stream_queue[0].push_back(last);
      if (i == 1) begin
        cfg = model.users[0].next_cfg.copy();
        cfg.regs[0][4:1] = 4'd4;
        cfg.set_csi2(32'h1000, 8191, 4'b0001, 24, 0, 0, 0);
        configure(0, cfg);
      end
      slot = slot_res(model.users[0].next_cfg, 0, rng);
      queued_slots[0]++;
      foreach (slot[j]) stream_queue[0].push_back(slot[j]);
      while (model.users[0].direct_uci.size() != 0) @(posedge clk);
      send_result(0, 0, 0, model.users[0].slot, 1000);
      wait_slot_end(0, ended + 2);
      wait_drain(2000, what);
      apb_expect(ADDR_SLICE + 8, 32'h0, {what, ", DISCARDED_REGIONS of slice 0"});
      apb_expect(ADDR_JOBS_STALE, stale, {what, ", JOBS_STALE"});

      // the next slot filled behind the job and takes its own
      send_result(0, 0, 0, model.users[0].slot, 4000);
      wait_drain(2000, {what, ", job of the next slot"});
    end
  endtask

  // next slots that reach complete regions with entries, all on slice 1
  // user 9 holds the readout with a failed CSI part 1 behind the held data output. Users 1 and
  // 17 send no UL-SCH, so their words never wait for it. Every first RE of user 1 is CSI part 1,
  // and every first RE of user 17 a part-2 candidate
  function automatic user_config kept_config(int user, int qm, int csi1, int payload);
    user_config cfg;
    cfg = base_config(user, qm, 1, 0, 0, 14'h0);
    cfg.regs[2] = 0;
    cfg.regs[4] = csi1;
    cfg.set_csi2(32'h1000, 100, 4'b0001, payload, 0, 0, 0);
    return cfg;
  endfunction

  task automatic kept_region_cases();
    watchdog_cycles = cycle + 30000;
    configure(9, kept_config(9, 2, 0, 12));
    configure(1, kept_config(1, 2, 2, 10));
    configure(17, kept_config(17, 2, 0, 12));
    enable();
    kept_behind_other_job(9, 1, 17);
    further_slot_behind_claim();
    starts_behind_held_word();
    claim_behind_busy_readout();
  endtask

  // fill the region of each user on the stream of its slice, and give the first user's job the
  // readout behind the held data output
  task automatic hold_readout(int users[$], string what);
    int slice;
    slice = users[0] % SLICES;
    foreach (users[i]) begin
      int ended;
      ended = slots_ended[users[i]];
      push_slot(slice, users[i]);
      wait_slot_end(users[i], ended + 1);
    end
    wait_drain(2000, {what, ", slots"});
    dat_hold[slice] = 1;
    send_result(users[0], 0, 1, model.users[users[0]].slot, 4000);
    wait_results();
    wait_cycles(40);
  endtask

  // another user's job takes the readout while a region is kept
  // the other user has the earlier deadline, so its job is issued when the holder's ends, and the
  // kept user's next slot reaches the store in between. The kept region waits for that job and is
  // then read by its own, and the next slot, which fills beside it, by the next slot's job
  task automatic kept_behind_other_job(int holder, int kept, int other);
    string what;
    int slice;
    int ended;
    int discarded;
    int stale;
    int users[$];
    slice = kept % SLICES;
    what = $sformatf("kept region of user %0d and user %0d's job", kept, other);
    info(what);
    discarded = model.discarded_regions[slice];
    stale = model.jobs_stale;
    users = '{holder, kept, other};
    hold_readout(users, what);
    send_result(kept, 0, 0, model.users[kept].slot, 4000);
    send_result(other, 0, 0, model.users[other].slot, 1000);
    wait_results();
    wait_cycles(40);
    ended = slots_ended[kept];
    dat_hold[slice] = 0;
    wait_cycles(KEPT_START);
    push_slot(slice, kept);
    wait_slot_end(kept, ended + 1);
    wait_drain(2000, what);
    if (model.discarded_regions[slice] != discarded || model.jobs_stale != stale)
      fail($sformatf("%s: the model discarded %0d regions and removed %0d stale entries", what,
                     model.discarded_regions[slice] - discarded, model.jobs_stale - stale));
    check_user(kept, what);
    check_counters(what, 0);

    // the next slot filled behind the kept region and takes its own job
    send_result(kept, 0, 0, model.users[kept].slot, 4000);
    wait_drain(2000, {what, ", job of the next slot"});
    check_user(kept, {what, ", job of the next slot"});
  endtask

  // kept regions behind another user's job on slice 0, with each local user kept in turn
  // user 16 goes first after reset, so that its next slot starts at ring word 10, whose bit 2 is
  // clear, and a wrong bit of the kept next slot's base shows in its words
  task automatic kept_given_up_cases();
    int roles[3][3] = '{'{8, 16, 0}, '{8, 0, 16}, '{16, 8, 0}};
    watchdog_cycles = cycle + 30000;
    foreach (roles[i]) begin
      configure(roles[i][0], kept_config(roles[i][0], 2, 0, 12));
      configure(roles[i][1], kept_config(roles[i][1], 2, 2, 10));
      configure(roles[i][2], kept_config(roles[i][2], 2, 0, 12));
      if (i == 0) enable();
      kept_behind_other_job(roles[i][0], roles[i][1], roles[i][2]);
    end
    check_counters("kept regions given up");
  endtask

  // a one-RE slot and a further slot right behind a claimed region
  // the result is accepted while the region fills, and the configuration changes before the
  // one-RE slot, so a job on the region after both starts would read it with the one-RE slot's
  // placement. The region is discarded instead, its entry is removed as stale, and the ended
  // one-RE slot is discarded by the further slot
  task automatic further_slot_behind_claim();
    string what;
    re_t slot[$];
    re_t last;
    int ended;
    int discarded;
    int stale;
    user_config cfg;
    what = "further slot behind a claimed region";
    info(what);
    discarded = model.discarded_regions[1];
    stale = model.jobs_stale;
    ended = slots_ended[1];
    slot = slot_res(model.users[1].next_cfg, 1, rng);
    last = slot.pop_back();
    queued_slots[1]++;
    foreach (slot[i]) stream_queue[1].push_back(slot[i]);
    while (stream_queue[1].size() != 0 || presenting[1]) @(posedge clk);
    send_result(1, 0, 0, model.users[1].slot, 4000);
    wait_results();
    cfg = kept_config(1, 4, 2, 5);
    configure(1, cfg);

    stream_queue[1].push_back(last);
    slot = slot_res(cfg, 1, rng);
    slot[0].last = 1;
    queued_slots[1]++;
    stream_queue[1].push_back(slot[0]);
    push_slot(1, 1);
    wait_slot_end(1, ended + 3);
    wait_drain(2000, what);
    if (model.discarded_regions[1] != discarded + 2 || model.jobs_stale != stale + 1)
      fail($sformatf("%s: the model discarded %0d regions and removed %0d stale entries", what,
                     model.discarded_regions[1] - discarded, model.jobs_stale - stale));
    check_user(1, what);
    check_counters(what, 0);

    // the further slot's own job reads it with its own configuration
    send_result(1, 0, 0, model.users[1].slot, 4000);
    wait_drain(2000, {what, ", job of the further slot"});
  endtask

  // the same with both starts held in front of the store
  // user 17 sends twelve UL-SCH words into the held data output, and seven are let through, so
  // that four fill the data output and the last waits at the head of the classified words. The
  // one-RE slot of user 1 and the further slot's start are classified behind it, and the result
  // for the region arrives meanwhile. The region must report not complete and take no job,
  // because its previous configuration is already the one-RE slot's
  task automatic starts_behind_held_word();
    string what;
    re_t slot[$];
    int ended;
    int region_slot;
    int discarded;
    int stale;
    user_config cfg;
    bit [31:0] status;
    what = "two slot starts in front of the store";
    info(what);
    discarded = model.discarded_regions[1];
    stale = model.jobs_stale;
    configure(17, kept_config(17, 2, 0, 0));
    ended = slots_ended[1];
    push_slot(1, 1);
    wait_slot_end(1, ended + 1);
    wait_drain(2000, {what, ", region"});
    region_slot = model.users[1].slot;
    cfg = kept_config(1, 2, 0, 0);
    configure(1, cfg);

    dat_hold[1] = 1;
    model.hold_starts(1);
    push_slot(1, 17);
    slot = slot_res(cfg, 1, rng);
    slot[0].last = 1;
    queued_slots[1]++;
    stream_queue[1].push_back(slot[0]);
    push_slot(1, 1);
    repeat (7) pass_data_word(1);
    wait_cycles(40);
    status = {28'h0, 2'(region_slot), 2'b01};
    apb_expect(user_address(1, 9), status, {what, ", region behind both starts"}, 32'h0000_001F);
    send_result(1, 0, 0, region_slot, 4000);
    wait_results();
    wait_cycles(60);
    apb_expect(user_address(1, 9), status, {what, ", region claimed behind both starts"}, 32'h0000_001F);
    check_counters(what, 0);

    dat_hold[1] = 0;
    model.release_starts(1);
    wait_slot_end(1, ended + 3);
    wait_drain(2000, what);
    if (model.discarded_regions[1] != discarded + 2 || model.jobs_stale != stale + 1)
      fail($sformatf("%s: the model discarded %0d regions and removed %0d stale entries", what,
                     model.discarded_regions[1] - discarded, model.jobs_stale - stale));
    check_user(1, what);
    check_counters(what, 0);

    // the further slot and user 17's slot hold no candidate, and their jobs only end
    send_result(1, 0, 0, model.users[1].slot, 4000);
    send_result(17, 0, 0, model.users[17].slot, 4000);
    wait_drain(2000, {what, ", empty regions"});
  endtask

  // next slots of users 1 and 17 reach the store while user 9's job holds the readout
  // both claimed regions are kept and wait for that job. User 17's start is also a write, which
  // the region state must not hold behind the kept region
  task automatic claim_behind_busy_readout();
    string what;
    int users[$];
    int ended[2];
    what = "claimed regions behind a busy readout";
    info(what);
    configure(1, kept_config(1, 2, 2, 10));
    configure(17, kept_config(17, 2, 0, 12));
    users = '{9, 1, 17};
    hold_readout(users, what);
    send_result(1, 0, 0, model.users[1].slot, 4000);
    send_result(17, 0, 0, model.users[17].slot, 4000);
    wait_results();
    wait_cycles(40);
    ended[0] = slots_ended[1];
    ended[1] = slots_ended[17];
    push_slot(1, 1);
    push_slot(1, 17);
    while ((slots_ended[1] == ended[0] || slots_ended[17] == ended[1]) && cycle < last_accepted_cycle[1] + 200)
      @(posedge clk);
    wait_cycles(40);
    if (slots_ended[17] == ended[1]) fail({what, ": user 17's next slot stopped at the pins"});
    check_user(1, what);
    check_user(17, what);
    check_counters(what, 0);
    dat_hold[1] = 0;
    wait_drain(2000, what);

    // the kept regions' jobs have run, and the next slots take their own
    send_result(1, 0, 0, model.users[1].slot, 4000);
    send_result(17, 0, 0, model.users[17].slot, 4000);
    wait_drain(2000, {what, ", jobs of the next slots"});
    for (int u = 1; u <= 17; u += 8) check_user(u, what);
    check_counters("kept regions");
  endtask

  // user 0's shape in the kept-region timing cases: Qm 2, no DMRS, no HARQ-ACK, CSI part 1 first
  // and rank entry 0 alone, with a payload of `payload` REs
  function automatic user_config entry0_config(int user, int prb, int last, int csi1, int payload);
    user_config cfg;
    cfg = base_config(user, 2, prb, 0, last, 14'h0);
    cfg.regs[4] = csi1;
    cfg.set_csi2(32'h1000, 8191, 4'b0001, payload, 0, 0, 0);
    return cfg;
  endfunction

  // returns at the falling edge after which a word put on an idle stream, or a result sent with no
  // delay, moves at rising edge `target`, or at the next falling edge if that is too late
  task automatic before_edge(longint target);
    do @(negedge clk); while (cycle + 2 < target);
  endtask

  // pin monitor of the kept-region and merge cases
  // it counts the CSI part-2 words of each user and slot number, and the word that carried the end
  // bit, and while waits_counted is 1 the cycles in which a stream offers a word and llr_ready is 0
  int watch_generation;
  bit waits_counted;
  int csi2_words[NUM_USERS][4];
  int csi2_ends[NUM_USERS][4];
  int csi2_end_word[NUM_USERS][4];
  int counted_cycles;
  int stream_offers[STREAMS];
  int stream_waits[STREAMS];
  int wait_run[STREAMS];
  int wait_longest[STREAMS];

  function automatic void clear_csi2(int user);
    for (int slot = 0; slot < 4; slot++) begin
      csi2_words[user][slot] = 0;
      csi2_ends[user][slot] = 0;
      csi2_end_word[user][slot] = -1;
    end
  endfunction

  function automatic void clear_waits();
    counted_cycles = 0;
    for (int s = 0; s < STREAMS; s++) begin
      stream_offers[s] = 0;
      stream_waits[s] = 0;
      wait_run[s] = 0;
      wait_longest[s] = 0;
    end
  endfunction

  // a monitor of an earlier case stops once a new one starts
  task automatic watch_pins();
    watch_generation++;
    for (int u = 0; u < NUM_USERS; u++) clear_csi2(u);
    clear_waits();
    waits_counted = 0;
    fork
      begin
        automatic int generation = watch_generation;
        while (generation == watch_generation) begin
          @(posedge clk);
          for (int t = 0; t < 2; t++) begin
            logic [27:0] tag;
            int user;
            tag = uci_tag[28*t +: 28];
            user = tag[5:0];
            if (uci_valid[t] === 1'b1 && uci_ready[t] === 1'b1 && tag[7:6] == KIND_CSI2 && user < NUM_USERS) begin
              csi2_words[user][tag[25:24]]++;
              if (tag[27]) begin
                csi2_ends[user][tag[25:24]]++;
                csi2_end_word[user][tag[25:24]] = csi2_words[user][tag[25:24]] - 1;
              end
            end
          end
          if (waits_counted) begin
            counted_cycles++;
            for (int s = 0; s < STREAMS; s++) begin
              if (llr_valid[s] === 1'b1) stream_offers[s]++;
              if (llr_valid[s] === 1'b1 && llr_ready[s] !== 1'b1) begin
                stream_waits[s]++;
                wait_run[s]++;
                if (wait_run[s] > wait_longest[s]) wait_longest[s] = wait_run[s];
              end else begin
                wait_run[s] = 0;
              end
            end
          end
        end
      end
    join_none
  endtask

  // the bench prints only its first errors, so each of these cases gives its own count
  function automatic void report_errors(string what, int errors_before);
    info($sformatf("%s: %0d errors", what, errors - errors_before));
  endfunction

  // a job's CSI part-2 words at the pins: `count` of them, with the end bit on the last alone
  function automatic bit csi2_job_whole(int user, int slot, int count);
    return csi2_words[user][slot] == count && csi2_ends[user][slot] == 1 && csi2_end_word[user][slot] == count - 1;
  endfunction

  function automatic string csi2_job_text(int user, int slot);
    return $sformatf("%0d CSI part-2 words of user %0d slot %0d, %0d end bits, the last on word %0d",
                     csi2_words[user][slot], user, slot, csi2_ends[user][slot], csi2_end_word[user][slot]);
  endfunction

  // two slots behind a job that its UCI stream holds
  // the user, one of slice 0's, sends 24 REs in symbol 0: CSI part 1 on REs 0 and 12, 18
  // candidates of entry 0 on REs 1 to 11 and 13 to 19, and UL-SCH on REs 20 to 23. Slot A's job
  // waits on the held UCI stream 0, so slot B's candidates wait behind it and the input stops,
  // with B's end, C's start and C's first candidate queued close behind each other. C starts
  // while A's job still reads and B has ended with its result accepted, so B's region waits
  // behind A's job and takes its own job next, and C's region must hold C's own 18 candidates
  task automatic held_job_writes(int user, string what, bit counters = 1);
    int slot_a;
    int slot_b;
    int slot_c;
    longint moved;
    longint b_first;
    longint b_last;
    int errors_before;
    errors_before = errors;
    watchdog_cycles = cycle + 20000;
    configure(user, entry0_config(user, 2, 0, 2, 18));
    enable();
    watch_pins();

    // slot A, and its job behind the held stream
    push_slot(0, user);
    wait_slot_end(user, 1);
    wait_drain(2000, {what, ", slot A"});
    slot_a = model.users[user].slot;
    slot_b = (slot_a + 1) % 4;
    slot_c = (slot_a + 2) % 4;
    uci_hold[0] = 1;
    send_result(user, 0, 0, slot_a, 3000);
    while (result_queue.size() != 0 || result_presenting) @(posedge clk);
    moved = part1_moved_cycle;

    // B and C back to back 30 cycles later, B's result 20 cycles into B, and the stream freed 10
    // cycles after that
    before_edge(moved + 30);
    push_slot(0, user);
    push_slot(0, user);
    do @(negedge clk); while (!model.users[user].in_slot);
    b_first = cycle;
    before_edge(b_first + 20);
    send_result(user, 0, 0, slot_b, 3000);
    before_edge(b_first + 30);
    uci_hold[0] = 0;
    if (part1_moved_cycle != b_first + 20)
      fail($sformatf("%s: B's result moved %0d cycles after B's first RE, not 20", what, part1_moved_cycle - b_first));
    do @(negedge clk); while (slots_ended[user] < 2);
    b_last = cycle;
    info($sformatf("%s: B's first RE at %0d, its result at %0d, its last RE at %0d", what, b_first,
                   part1_moved_cycle, b_last));
    if (b_last - b_first < 24) fail($sformatf("%s: slot B's input never waited", what));

    // C's result once C has ended, its CSI part-1 words have left and B's job has sent a word.
    // B's entry leaves the scheduler only when its job is issued, and a result for C before that
    // is a duplicate, so the result is kept clear of that instant, which the ports do not show
    wait_slot_end(user, 3);
    while ((model.users[user].direct_uci.size() != 0 || csi2_words[user][slot_b] == 0) && cycle < b_last + 2000) @(posedge clk);
    if (csi2_words[user][slot_b] == 0) fail($sformatf("%s: B's job sent no word within 2000 cycles of B's end", what));
    send_result(user, 0, 0, slot_c, 3000);
    wait_drain(3000, what);

    info($sformatf("%s: %s; %s; %s", what, csi2_job_text(user, slot_a), csi2_job_text(user, slot_b),
                   csi2_job_text(user, slot_c)));
    if (!csi2_job_whole(user, slot_a, 18)) fail($sformatf("%s: A's job sent %s", what, csi2_job_text(user, slot_a)));
    if (!csi2_job_whole(user, slot_b, 18))
      fail($sformatf("%s: B's job sent %s, expected 18 with the end bit on word 17", what, csi2_job_text(user, slot_b)));
    if (!csi2_job_whole(user, slot_c, 18))
      fail($sformatf("%s: C's job sent %s, expected 18 with the end bit on word 17", what, csi2_job_text(user, slot_c)));
    check_user(user, what);
    if (counters) check_counters(what);
    report_errors(what, errors_before);
  endtask

  task automatic held_job_writes_case();
    held_job_writes(0, "two slots behind a job held by its UCI stream");
  endtask

  // the region state keeps each local user apart, so the steps of held_job_writes are repeated
  // for local users 1 and 2 of slice 0. The counters are read once, at the end, because their
  // reads take some 2,400 cycles.
  task automatic held_job_writes_local_case();
    held_job_writes(8, "two slots behind a job held by its UCI stream, user 8", 0);
    held_job_writes(16, "two slots behind a job held by its UCI stream, user 16");
  endtask

  // next slots that wrap onto the ring words of user 0's held region
  // each slot A holds exactly REGION_CANDIDATES candidates of entry 0 and each slot B one symbol of
  // 120, so candidate i of B lands on word i of A's region. User 8 sends UL-SCH on three REs of
  // every four, which keeps stream 0 within the stream contract. In the first step A's job waits
  // on the held UCI stream 0 when B starts, so the merged walk stops a few words in and B's writes
  // wait for it until the stream is let go. In the second A's result is accepted while A fills and
  // B follows A's last RE after three REs of user 8, so A's region is kept when B starts and B's
  // first write waits for A's job
  task automatic ring_wait_case();
    localparam int SETTLE = 200;
    localparam int WINDOW = 200;
    localparam int NEXT_CANDIDATES = 120;
    string what;
    user_config full_cfg;
    user_config next_cfg;
    user_config filler_cfg;
    int slot_a;
    int slot_b;
    int ended;
    int early_words;
    int errors_before;
    errors_before = errors;
    watchdog_cycles = cycle + 40000;
    full_cfg = entry0_config(0, 20, 2, 0, REGION_CANDIDATES);
    next_cfg = entry0_config(0, NEXT_CANDIDATES / 12, 0, 0, NEXT_CANDIDATES);
    filler_cfg = base_config(8, 2, 100, 0, 13, 14'h0);
    configure(0, full_cfg);
    configure(8, filler_cfg);
    enable();
    watch_pins();

    // slot A fills the ring
    what = "next slot on its own job's ring words";
    info(what);
    feed_interleaved(0, full_cfg, 8, filler_cfg);
    wait_slot_end(0, 1);
    wait_drain(4000, {what, ", slot A"});
    slot_a = model.users[0].slot;
    slot_b = (slot_a + 1) % 4;
    configure(0, next_cfg);

    // A's job starts behind the held stream, and slot B follows
    uci_hold[0] = 1;
    send_result(0, 0, 0, slot_a, 4000);
    wait_results();
    wait_cycles(40);
    fork
      feed_interleaved(0, next_cfg, 8, filler_cfg);
    join_none
    while (!(model.users[0].in_slot && model.users[0].slot == slot_b)) @(posedge clk);

    // the input must stop on B's writes while the stream is held
    wait_cycles(SETTLE);
    clear_waits();
    waits_counted = 1;
    wait_cycles(WINDOW);
    waits_counted = 0;
    info($sformatf("%s: %0d of B's candidates moved, stream 0 waited %0d of the last %0d cycles", what,
                   model.users[0].candidate, stream_waits[0], WINDOW));
    if (stream_offers[0] != WINDOW || stream_waits[0] != WINDOW)
      fail($sformatf("%s: stream 0 offered a word in %0d and waited in %0d of the last %0d cycles of the hold",
                     what, stream_offers[0], stream_waits[0], WINDOW));

    // A's job reads its own words, then B's job reads B's
    uci_hold[0] = 0;
    wait_slot_end(0, 2);
    wait_drain(4000, {what, ", slot B"});
    send_result(0, 0, 0, slot_b, 4000);
    wait_drain(2000, what);
    info($sformatf("%s: %s; %s", what, csi2_job_text(0, slot_a), csi2_job_text(0, slot_b)));
    if (!csi2_job_whole(0, slot_a, REGION_CANDIDATES)) fail($sformatf("%s: A's job sent %s", what, csi2_job_text(0, slot_a)));
    if (!csi2_job_whole(0, slot_b, NEXT_CANDIDATES)) fail($sformatf("%s: B's job sent %s", what, csi2_job_text(0, slot_b)));
    check_user(0, what);
    check_counters(what, 0);

    // A starts at ring word 120 and wraps the ring itself
    what = "next slot on a kept region's ring words";
    info(what);
    configure(0, full_cfg);
    ended = slots_ended[0];
    fork
      begin
        while (!model.users[0].in_slot) @(posedge clk);
        configure(0, next_cfg);
        while (model.users[0].candidate < REGION_CANDIDATES - 80) @(posedge clk);
        send_result(0, 0, 0, model.users[0].slot, 4000);
      end
    join_none
    feed_interleaved(0, full_cfg, 8, filler_cfg);
    slot_a = model.users[0].slot;
    slot_b = (slot_a + 1) % 4;
    clear_waits();
    waits_counted = 1;
    fork
      feed_interleaved(0, next_cfg, 8, filler_cfg);
    join_none
    while (!(model.users[0].in_slot && model.users[0].slot == slot_b)) @(posedge clk);
    early_words = csi2_words[0][slot_a];
    wait_slot_end(0, ended + 2);
    waits_counted = 0;
    info($sformatf("%s: %0d of A's CSI part-2 words left before B's first RE, stream 0 waited %0d cycles from A's end to B's, at most %0d in a row",
                   what, early_words, stream_waits[0], wait_longest[0]));
    if (early_words != 0) fail($sformatf("%s: A's job sent %0d words before B started", what, early_words));
    if (stream_waits[0] == 0) fail($sformatf("%s: stream 0 never waited from A's end to B's", what));
    wait_drain(4000, {what, ", slot B"});
    send_result(0, 0, 0, slot_b, 4000);
    wait_drain(2000, what);
    info($sformatf("%s: %s; %s", what, csi2_job_text(0, slot_a), csi2_job_text(0, slot_b)));
    if (!csi2_job_whole(0, slot_a, REGION_CANDIDATES)) fail($sformatf("%s: A's job sent %s", what, csi2_job_text(0, slot_a)));
    if (!csi2_job_whole(0, slot_b, NEXT_CANDIDATES)) fail($sformatf("%s: B's job sent %s", what, csi2_job_text(0, slot_b)));
    check_user(0, what);
    check_counters(what);
    report_errors("ring words", errors_before);
  endtask

  // a result for the slot that follows a kept region, `offset` cycles after its first RE
  // user 0 sends 96 REs in symbols 0 to 3, CSI part 1 on RE 0 and 75 candidates of entry 0 on the
  // other REs of symbols 0 to 2 and on REs 0, 6, 12 and 18 of symbol 3, so that each region ends
  // with its slot's last RE. Slot A's result is accepted while A fills, and A's last RE is held
  // until at least 20 cycles after it, with slot B one cycle behind, so A's region is kept. B's
  // result must be accepted while A's job runs, and B's region fills behind A's
  task automatic kept_next_result_case(int offset);
    localparam int CANDIDATES = 75;
    string what;
    re_t slot[$];
    re_t last;
    int slot_a;
    int slot_b;
    longint b_first;
    longint read_done;
    int errors_before;
    errors_before = errors;
    what = $sformatf("result %0d cycles into the slot behind a kept region", offset);
    watchdog_cycles = cycle + 20000;
    configure(0, entry0_config(0, 2, 3, 1, CANDIDATES));
    enable();
    watch_pins();

    // slot A but its last RE, and its result once the CSI part-1 word has left
    slot = slot_res(model.users[0].next_cfg, 0, rng);
    last = slot.pop_back();
    queued_slots[0]++;
    foreach (slot[i]) stream_queue[0].push_back(slot[i]);
    while (!(model.users[0].in_slot && model.users[0].direct_uci.size() == 0)) @(posedge clk);
    slot_a = model.users[0].slot;
    slot_b = (slot_a + 1) % 4;
    send_result(0, 0, 0, slot_a, 1000);
    while (result_queue.size() != 0 || result_presenting) @(posedge clk);
    while (stream_queue[0].size() != 0 || presenting[0]) @(posedge clk);

    // A's last RE, B one cycle behind it, and B's result
    before_edge(part1_moved_cycle + 20);
    stream_queue[0].push_back(last);
    push_slot(0, 0);
    do @(negedge clk); while (!(model.users[0].in_slot && model.users[0].slot == slot_b));
    b_first = cycle;
    before_edge(b_first + offset);
    send_result(0, 0, 0, slot_b, 1000);
    while (result_queue.size() != 0 || result_presenting) @(posedge clk);
    if (part1_moved_cycle != b_first + offset)
      fail($sformatf("%s: B's result moved %0d cycles after B's first RE", what, part1_moved_cycle - b_first));

    // B's entry stays in the table until B's region is complete, and B's last RE moves 95 cycles
    // after its first at the earliest
    apb_expect(ADDR_SCHED_STATUS, 1, {what, ", SCHED_STATUS with B's entry"});
    read_done = cycle;
    info($sformatf("%s: B's first RE at %0d, its result at %0d, SCHED_STATUS read by %0d", what,
                   b_first, part1_moved_cycle, read_done));
    if (read_done > b_first + 95) fail($sformatf("%s: SCHED_STATUS read ended too late to see B's entry", what));

    wait_slot_end(0, 2);
    wait_drain(3000, what);
    info($sformatf("%s: %s; %s", what, csi2_job_text(0, slot_a), csi2_job_text(0, slot_b)));
    if (!csi2_job_whole(0, slot_a, CANDIDATES)) fail($sformatf("%s: A's job sent %s", what, csi2_job_text(0, slot_a)));
    if (!csi2_job_whole(0, slot_b, CANDIDATES))
      fail($sformatf("%s: B's job sent %s, expected %0d with the end bit on the last", what, csi2_job_text(0, slot_b),
                     CANDIDATES));
    check_user(0, what);
    check_counters(what);
    report_errors(what, errors_before);
  endtask

  // a slot's result sent d cycles after the slot's last RE, with the next slot one cycle behind it
  // user 0 sends 96 REs in symbols 0 to 3, CSI part 1 on REs 0, 6, 12 and 18 of symbol 0, with no
  // other traffic. With 72 candidates of entry 0, on the other REs of symbols 0 to 2 and on REs 0,
  // 6, 12 and 18 of symbol 3, the region ends with the slot's last RE. With 20, on the other REs of
  // symbol 0, it ends with symbol 3's first RE, so the region is complete when the result comes.
  // As d grows the block first keeps the region and runs its job, then accepts the result and
  // removes its entry as stale, then drops it; a region that ended early can also see its job
  // issued and dropped at the slice in between. The model makes a claim as the result moves and
  // takes a slot start as its first RE moves, which puts every d above 0 among the drops, so each
  // round's result and slot start are held from it until the pins show the outcome, and are then
  // given to it in the order that the outcome needs
  task automatic result_delay_cases();
    result_delays_of(72, RESULT_STALE_FROM, RESULT_STALE_FROM);
    restart("result_delays_early_end");
    result_delays_of(20, RESULT_JOB_DROPPED_FROM, RESULT_EARLY_STALE_FROM);
  endtask

  task automatic result_delays_of(int candidates, int job_dropped_from, int stale_from);
    localparam int DELAYS = 15;
    localparam int RAN = 0;
    localparam int JOB_DROPPED = 1;
    localparam int STALE = 2;
    localparam int DROPPED = 3;
    int outcome[DELAYS];
    int last_ran;
    int first_job_dropped;
    int first_stale;
    int last_stale;
    int first_dropped;
    string text;
    int errors_before;
    errors_before = errors;
    watchdog_cycles = cycle + 60000;
    configure(0, entry0_config(0, 2, 3, 4, candidates));
    enable();
    watch_pins();

    for (int d = 0; d < DELAYS; d++) begin
      string what;
      re_t slot[$];
      re_t last;
      int ended;
      int slot_n;
      longint last_moved;
      longint moved;
      bit ran;
      what = $sformatf("result %0d cycles after the slot's last RE, %0d candidates", d, candidates);
      clear_csi2(0);
      ended = slots_ended[0];
      slot = slot_res(model.users[0].next_cfg, 0, rng);
      last = slot.pop_back();
      queued_slots[0]++;
      foreach (slot[i]) stream_queue[0].push_back(slot[i]);
      while (stream_queue[0].size() != 0 || presenting[0]) @(posedge clk);
      wait_cycles(40);
      slot_n = model.users[0].slot;

      // the last RE, the next slot right behind it, and the result
      model.hold_starts(0);
      defer_result = 1;
      @(negedge clk);
      stream_queue[0].push_back(last);
      push_slot(0, 0);
      send_result(0, 0, 0, slot_n, 4000, 1 + d);
      do @(negedge clk); while (slots_ended[0] == ended);
      last_moved = cycle;
      while (!result_deferred) @(negedge clk);
      moved = part1_moved_cycle;
      if (moved - last_moved != d)
        fail($sformatf("%s: the result moved %0d cycles after the last RE", what, moved - last_moved));

      // a word of the job seen at a falling edge moves at the next rising edge, so the model takes
      // the result and the kept region just before it
      ran = 0;
      while (!ran && cycle < moved + 200) begin
        @(negedge clk);
        ran = uci_valid[0] === 1'b1 && uci_ready[0] === 1'b1 && uci_tag[5:0] == 0 &&
              uci_tag[7:6] == KIND_CSI2 && uci_tag[25:24] == slot_n;
      end
      if (ran) begin
        outcome[d] = RAN;
        model.part1_in(deferred_result);
        model.release_starts(0);
      end else begin
        bit [31:0] dropped;
        bit [31:0] stale;
        bit [31:0] jobs_dropped;
        bit error;
        apb_read(ADDR_PART1_DROPPED, dropped, error);
        if (error) fail({what, ": PART1_DROPPED read gave pslverr"});
        apb_read(ADDR_JOBS_STALE, stale, error);
        if (error) fail({what, ": JOBS_STALE read gave pslverr"});
        apb_read(ADDR_SLICE + 12, jobs_dropped, error);
        if (error) fail({what, ": JOBS_DROPPED of slice 0 read gave pslverr"});
        model.release_starts(0);
        if (dropped == model.part1_dropped + 1 && stale == model.jobs_stale
            && jobs_dropped == model.jobs_dropped[0]) begin
          outcome[d] = DROPPED;
          model.part1_in(deferred_result);
        end else if (dropped == model.part1_dropped && stale == model.jobs_stale + 1
                     && jobs_dropped == model.jobs_dropped[0]) begin
          // the model has no claim in flight, so the entry that the block accepted and then
          // removed is counted here
          outcome[d] = STALE;
          model.jobs_stale = model.bump(model.jobs_stale);
        end else if (dropped == model.part1_dropped && stale == model.jobs_stale
                     && jobs_dropped == model.jobs_dropped[0] + 1) begin
          // nor a job in flight, whose region the next slot discarded before the job arrived
          outcome[d] = JOB_DROPPED;
          model.jobs_dropped[0] = model.bump(model.jobs_dropped[0]);
        end else begin
          outcome[d] = -1;
          fail($sformatf("%s: no job and no single outcome, PART1_DROPPED %0d (was %0d), JOBS_STALE %0d (was %0d), JOBS_DROPPED %0d (was %0d)",
                         what, dropped, model.part1_dropped, stale, model.jobs_stale, jobs_dropped,
                         model.jobs_dropped[0]));
        end
      end
      result_deferred = 0;
      wait_slot_end(0, ended + 2);
      wait_drain(3000, what);
      info($sformatf("%s: %s, %s", what,
                     outcome[d] == RAN ? "region kept and its job ran" :
                     outcome[d] == JOB_DROPPED ? "accepted, its job issued and dropped at the slice" :
                     outcome[d] == STALE ? "accepted, then removed as stale" :
                     outcome[d] == DROPPED ? "dropped" : "no outcome", csi2_job_text(0, slot_n)));
      if (outcome[d] == RAN ? !csi2_job_whole(0, slot_n, candidates) : csi2_words[0][slot_n] != 0)
        fail($sformatf("%s: %s", what, csi2_job_text(0, slot_n)));
      check_counters(what, 0);

      // the next slot's own job
      send_result(0, 0, 0, model.users[0].slot, 4000);
      wait_drain(3000, {what, ", job of the next slot"});
      if (!csi2_job_whole(0, model.users[0].slot, candidates))
        fail($sformatf("%s, job of the next slot: %s", what, csi2_job_text(0, model.users[0].slot)));
    end

    // the outcomes must run, drop the job, go stale and drop the result in that order as d grows
    last_ran = -1;
    first_job_dropped = -1;
    first_stale = -1;
    last_stale = -1;
    first_dropped = -1;
    for (int d = 0; d < DELAYS; d++) begin
      if (d > 0 && outcome[d] < outcome[d - 1])
        fail($sformatf("result delays: outcome %0d at d=%0d after outcome %0d at d=%0d", outcome[d], d,
                       outcome[d - 1], d - 1));
      if (outcome[d] == RAN) last_ran = d;
      if (outcome[d] == JOB_DROPPED && first_job_dropped < 0) first_job_dropped = d;
      if (outcome[d] == STALE && first_stale < 0) first_stale = d;
      if (outcome[d] == STALE) last_stale = d;
      if (outcome[d] == DROPPED && first_dropped < 0) first_dropped = d;
    end
    text = last_ran < 0 ? "kept for no d" : $sformatf("kept up to d=%0d", last_ran);
    text = {text, first_job_dropped < 0 ? ", job dropped for no d" : $sformatf(", job dropped from %0d", first_job_dropped)};
    text = {text, first_stale < 0 ? ", stale for no d" : $sformatf(", stale %0d..%0d", first_stale, last_stale)};
    text = {text, first_dropped < 0 ? ", dropped for no d" : $sformatf(", dropped from %0d", first_dropped)};
    info($sformatf("result delays, %0d candidates: %s", candidates, text));
    if (last_ran != RESULT_KEPT_UP_TO || first_job_dropped != (job_dropped_from == stale_from ? -1 : job_dropped_from)
        || first_stale != stale_from || last_stale != RESULT_DROPPED_FROM - 1 || first_dropped != RESULT_DROPPED_FROM)
      fail($sformatf("result delays, %0d candidates: %s, expected kept up to d=%0d, job dropped from %0d, stale %0d..%0d, dropped from %0d",
                     candidates, text, RESULT_KEPT_UP_TO, job_dropped_from, stale_from, RESULT_DROPPED_FROM - 1,
                     RESULT_DROPPED_FROM));
    check_user(0, "result delays");
    check_counters("result delays");
    report_errors($sformatf("result delays, %0d candidates", candidates), errors_before);
  endtask

  // the REs of a stream in the order user, filler, filler, filler for `positions` positions, then to
  // the end of both open slots. Each user's next slot follows its last RE at once, and `user` sends
  // at most `limit` slots, after which the filler takes its turns
  task automatic shared_stream(int stream, int user, int filler, int positions, int limit, output int slots);
    re_t own[$];
    re_t other[$];
    int queued;
    queued = queued_slots[user];
    for (int position = 0; position < positions || own.size() + other.size() != 0; position++) begin
      bit opening;
      bit taken;
      re_t re;
      opening = position < positions;
      taken = 0;
      if (position % 4 == 0 && (own.size() != 0 || queued_slots[user] - queued < limit))
        taken = take_re(own, user, opening, re);
      if (!taken) taken = take_re(other, filler, opening, re);
      if (taken) stream_queue[stream].push_back(re);
    end
    slots = queued_slots[user] - queued;
  endtask

  // kept regions under the stream contract
  // users 0 and 8 share stream 0 in the order 0, 8, 8, 8. User 0 has 14 symbols of 2 PRBs with CSI
  // part 1 on REs 0, 6, 12 and 18 and 20 candidates of entry 0 in symbol 0, and user 8 UL-SCH
  // only. Each result follows its slot's CSI part 1, so every region is claimed long before its
  // slot ends and is kept behind the next slot, which starts at once. The next slot's candidates
  // are written beside the kept region, and the input must never wait
  task automatic kept_region_rate_case();
    localparam int WARM_UP = 3000;
    localparam int WINDOW = 12500;
    string what;
    int slots;
    int words;
    int ends;
    int errors_before;
    errors_before = errors;
    what = "kept regions under the contract";
    watchdog_cycles = cycle + 40000;
    configure(0, entry0_config(0, 2, 13, 4, 20));
    configure(8, base_config(8, 2, 4, 0, 13, 14'h0));
    enable();
    watch_pins();

    shared_stream(0, 0, 8, WARM_UP + WINDOW, WARM_UP + WINDOW, slots);
    generators++;
    fork
      begin
        send_after_csi1(0, slots, 0, 3000);
        generators--;
      end
    join_none
    wait_cycles(WARM_UP);
    waits_counted = 1;
    wait_cycles(WINDOW);
    waits_counted = 0;
    while (generators != 0) @(posedge clk);
    wait_drain(6000, what);

    words = 0;
    ends = 0;
    for (int slot = 0; slot < 4; slot++) begin
      words += csi2_words[0][slot];
      ends += csi2_ends[0][slot];
    end
    info($sformatf("%s: stream 0 waited %0d of %0d cycles, the longest wait %0d cycles, %0.4f REs a cycle",
                   what, stream_waits[0], counted_cycles, wait_longest[0],
                   real'(stream_offers[0] - stream_waits[0]) / real'(counted_cycles)));
    info($sformatf("%s: %0d slots of user 0, %0d jobs ended, %0d CSI part-2 words", what, slots, ends, words));
    if (stream_offers[0] != counted_cycles)
      fail($sformatf("%s: stream 0 offered a word in only %0d of %0d cycles", what, stream_offers[0], counted_cycles));
    if (stream_waits[0] != 0)
      fail($sformatf("%s: stream 0 waited %0d cycles, the longest wait %0d cycles", what, stream_waits[0],
                     wait_longest[0]));
    if (ends != slots || words != 20 * slots)
      fail($sformatf("%s: %0d jobs ended with %0d CSI part-2 words for %0d slots of 20 candidates", what,
                     ends, words, slots));
    check_counters(what);
    report_errors(what, errors_before);
  endtask

  // input rate with every region filling the ring
  // user 0's slots follow each other at once, each with 680 candidates, so candidate i of a slot
  // lands on word i of the region before it, and its write waits until that region's second pass
  // has passed the word. Each job of entry 1 sends 8 CSI part-2 words and 672 held UL-SCH words.
  // The rate has no bound in the specification, so it is printed and not judged
  task automatic ring_full_rate_case();
    localparam int SLOTS = 8;
    string what;
    int moved;
    int span;
    int waits;
    int longest;
    int least_due;
    int errors_before;
    errors_before = errors;
    what = "regions that fill the ring";
    watchdog_cycles = cycle + 20000;
    configure(0, entry1_config(0, REGION_CANDIDATES));
    enable();
    watch_pins();

    back_to_back_slots(SLOTS, moved, span, waits, longest, least_due);
    info($sformatf("%s: %0d REs in %0d cycles from the first RE to the last", what, moved, span));
    info($sformatf("%s: stream 0 waited %0d cycles, the longest wait %0d cycles", what, waits, longest));
    $display("FIGURE ring_full_re_per_cycle %s", rate(moved, span));
    wait_drain(4000, what);
    check_entry1_jobs(what, SLOTS);
    check_user(0, what);
    check_counters(what);
    report_errors(what, errors_before);
  endtask

  // urgent held words at a UCI merge under the stream contract
  // streams 1 to 3 carry users 1 to 3 in slots of 12 REs with CSI part 1 on REs 0, 4 and 8, so each
  // of slices 1 to 3 offers a direct UCI word in one cycle of four. Stream 0 carries users 0 and 8
  // in the order 0, 8, 8, 8, and user 0 sends one slot of 10 PRBs over symbols 0 to 3 with 12 REs
  // of CSI part 1 and 400 candidates of entry 0. With URGENT_THRESHOLD at 65535 its job is urgent
  // from the start, and no stream may wait while its words leave
  task automatic urgent_merge_rate_case();
    localparam int POSITIONS = 4800;
    string what;
    int slots;
    int slot;
    int waits;
    int longest;
    string text;
    int errors_before;
    errors_before = errors;
    what = "urgent held words at a UCI merge";
    watchdog_cycles = cycle + 30000;
    configure(0, entry0_config(0, 10, 3, 12, 400));
    configure(8, base_config(8, 2, 4, 0, 13, 14'h0));
    for (int user = 1; user <= 3; user++) begin
      user_config cfg;
      cfg = base_config(user, 2, 1, 0, 0, 14'h0);
      cfg.regs[4] = 3;
      configure(user, cfg);
    end
    set_threshold(65535);
    enable();
    watch_pins();

    shared_stream(0, 0, 8, POSITIONS, 1, slots);
    for (int stream = 1; stream <= 3; stream++) repeat (POSITIONS / 12) push_slot(stream, stream);

    // the result once the slot has ended and its CSI part-1 words have left
    wait_slot_end(0, 1);
    while (model.users[0].direct_uci.size() != 0) @(posedge clk);
    slot = model.users[0].slot;
    send_result(0, 0, 0, slot, 30000);
    while (csi2_words[0][slot] == 0 && cycle < watchdog_cycles) @(posedge clk);
    waits_counted = 1;
    while (csi2_words[0][slot] < 400 && cycle < watchdog_cycles) @(posedge clk);
    waits_counted = 0;
    wait_drain(6000, what);

    waits = 0;
    longest = 0;
    text = "";
    for (int stream = 0; stream <= 3; stream++) begin
      waits += stream_waits[stream];
      if (wait_longest[stream] > longest) longest = wait_longest[stream];
      text = {text, $sformatf(" %0d", stream_waits[stream])};
      if (stream_offers[stream] != counted_cycles)
        fail($sformatf("%s: stream %0d offered a word in only %0d of %0d cycles", what, stream,
                       stream_offers[stream], counted_cycles));
    end
    info($sformatf("%s: streams 0 to 3 waited %0d cycles in %0d (by stream:%s), the longest wait %0d cycles, %s REs a cycle",
                   what, waits, counted_cycles, text, longest, rate(4 * counted_cycles - waits, counted_cycles)));
    if (!csi2_job_whole(0, slot, 400)) fail($sformatf("%s: %s", what, csi2_job_text(0, slot)));
    if (waits != 0)
      fail($sformatf("%s: streams 0 to 3 waited %0d cycles while user 0's urgent words left, the longest wait %0d cycles",
                     what, waits, longest));
    check_counters(what);
    report_errors(what, errors_before);
  endtask

  // one- and two-bit CSI part 1 and CSI part 2
  // user 3 also has a one-bit HARQ-ACK whose reserved REs puncture part-2 candidates, so its
  // one-bit CSI part 2 holds erasures
  task automatic csi_placeholder_cases();
    int qm[SLICES] = '{2, 4, 4, 4, 2, 8, 1, 6};
    int csi1_bits[SLICES] = '{0, 1, 2, 1, 2, 1, 2, 1};
    int payload0[SLICES] = '{1, 1, 2, 1, 2, 1, 1, 1};
    int payload1[SLICES] = '{2, 20, 1, 2, 1, 2, 2, 20};
    int second_rank[SLICES] = '{1, 1, 1, 0, 1, 1, 1, 1};
    bit second_fail[SLICES] = '{0, 0, 1, 0, 0, 0, 0, 1};
    watchdog_cycles = cycle + 40000;
    for (int u = 0; u < SLICES; u++) begin
      user_config cfg;
      cfg = base_config(u, qm[u], 2, 0, 3, 14'h0);
      if (u == 3) set_ack(cfg, 1, 3, 10);
      cfg.regs[4] = {14'b0, csi1_bits[u][1:0], 3'b0, 13'd6};
      cfg.set_csi2(32'h10000, 60, 4'b0011, payload0[u], payload1[u], 0, 0);
      configure(u, cfg);
    end
    check_config(1, "CSI part-1 size");
    check_config(2, "CSI part-1 size");
    enable();

    for (int slot = 0; slot < 2; slot++) begin
      for (int u = 0; u < SLICES; u++) push_slot(u, u);
      for (int u = 0; u < SLICES; u++) wait_slot_end(u, slot + 1);
      wait_drain(3000, $sformatf("small payloads, slot %0d", slot));
      for (int u = 0; u < SLICES; u++) check_user(u, "small payloads");

      // users 0 and 1 swap their payloads for the next slot before the job, which must keep the
      // sizes of its own slot
      if (slot == 0)
        for (int u = 0; u < 2; u++) begin
          user_config cfg;
          cfg = model.users[u].next_cfg.copy();
          cfg.set_csi2(32'h10000, 60, 4'b0011, payload1[u], payload0[u], 0, 0);
          configure(u, cfg);
        end
      for (int u = 0; u < SLICES; u++)
        send_result(u, slot == 0 ? 0 : second_rank[u], slot == 1 && second_fail[u], slot, 4000);
      wait_drain(3000, $sformatf("small payloads, jobs %0d", slot));
    end
    check_counters("small payloads");

    // the words must be ones where the rule and plain descrambling disagree
    for (int u = 0; u < SLICES; u++)
      info($sformatf("user %0d at Qm %0d, words changed by the rule: HARQ-ACK %0d, CSI part 1 %0d (y %0d), %s%0d (y %0d)",
                     u, qm[u], model.users[u].placeholder_words[KIND_ACK],
                     model.users[u].placeholder_words[KIND_CSI1], model.users[u].y_changed[KIND_CSI1],
                     "CSI part 2 ", model.users[u].placeholder_words[KIND_CSI2],
                     model.users[u].y_changed[KIND_CSI2]));
    for (int u = 0; u < SLICES; u++) begin
      if (payload0[u] == 1 && qm[u] != 1 && qm[u] != 8 && model.users[u].y_changed[KIND_CSI2] < 4)
        fail($sformatf("user %0d: only %0d one-bit CSI part-2 words where c(i-1) and c(i) differ",
                       u, model.users[u].y_changed[KIND_CSI2]));
      if (qm[u] != 1 && model.users[u].placeholder_words[KIND_CSI2] < 8)
        fail($sformatf("user %0d: only %0d CSI part-2 words changed by the rule", u,
                       model.users[u].placeholder_words[KIND_CSI2]));
      if (csi1_bits[u] != 0 && qm[u] > 2 && model.users[u].placeholder_words[KIND_CSI1] < 4)
        fail($sformatf("user %0d: only %0d CSI part-1 words changed by the rule", u,
                       model.users[u].placeholder_words[KIND_CSI1]));
      if (csi1_bits[u] == 1 && qm[u] != 1 && model.users[u].y_changed[KIND_CSI1] < 2)
        fail($sformatf("user %0d: only %0d one-bit CSI part-1 words where c(i-1) and c(i) differ",
                       u, model.users[u].y_changed[KIND_CSI1]));
    end
  endtask

  // a configuration write of the user whose slot starts at the pins `delay` cycles after the
  // write begins; `slot` holds the REs that the user sends
  task automatic write_at_slot_start(int stream, int user, int word, bit [31:0] value, int delay,
                                     re_t slot[$]);
    longint started;
    longint slot_started;
    longint done;
    int count;
    started = cycle;
    slot_started = -1;
    count = slots_ended[user];
    fork
      begin
        wait_cycles(delay);
        queued_slots[user]++;
        foreach (slot[i]) stream_queue[stream].push_back(slot[i]);
        while (!model.users[user].in_slot && slots_ended[user] == count) @(posedge clk);
        slot_started = cycle;
      end
    join_none
    apb_write(user_address(user, word), value);
    done = cycle;
    model.cfg_write(user, word, value);
    while (slot_started < 0) @(posedge clk);
    info($sformatf("user %0d word %0d: write from %0d to %0d, slot start at the pins at %0d",
                   user, word, started, done, slot_started));

    // the request reaches the slice about 30 cycles into the write and the acknowledge takes about
    // 40 back, so a slot start 55 cycles clear of both ends meets the sizer at work
    if (slot_started - started < 55 || done - slot_started < 55)
      fail($sformatf("user %0d: slot start %0d cycles into a write of %0d cycles, outside the sizer's run",
                     user, slot_started - started, done - started));
  endtask

  // with late_result the job of the slot during sizing starts only after the following slot
  task automatic sizer_case(int user, int word, bit [31:0] value, int rank, bit late_result = 0);
    re_t slot[$];
    int stream;
    int region_slot;
    stream = user % STREAMS;
    slot = slot_res(model.users[user].next_cfg, user, rng);
    write_at_slot_start(stream, user, word, value, 88, slot);
    wait_slot_end(user, slots_ended[user] + 1);
    wait_drain(3000, $sformatf("slot during sizing, word %0d", word));
    check_sizes(user, $sformatf("after the write of word %0d", word));
    check_user(user, $sformatf("slot during sizing, word %0d", word));
    region_slot = model.users[user].region_slot;
    if (!late_result && model.users[user].region == REGION_COMPLETE) begin
      send_result(user, rank, 0, region_slot, 4000);
      wait_drain(3000, $sformatf("job of the slot during sizing, word %0d", word));
    end

    // the following slot takes the written value
    push_slot(stream, user);
    wait_slot_end(user, slots_ended[user] + 1);
    wait_drain(3000, $sformatf("slot after the write of word %0d", word));
    check_user(user, $sformatf("slot after the write of word %0d", word));
    if (late_result) begin
      send_result(user, rank, 0, region_slot, 4000);
      wait_drain(3000, $sformatf("late job of the slot during sizing, word %0d", word));
    end else if (model.users[user].region == REGION_COMPLETE) begin
      send_result(user, rank, 0, model.users[user].region_slot, 4000);
      wait_drain(3000, $sformatf("job after the write of word %0d", word));
    end
  endtask

  task automatic sizer_race_cases();
    user_config cfg;
    user_config late;
    re_t slot[$];
    watchdog_cycles = cycle + 60000;
    cfg = base_config(6, 4, 2, 0, 4, 14'h0);
    cfg.regs[4] = 6;
    cfg.set_csi2(32'h1000, 60, 4'b0011, 20, 40, 0, 0);
    configure(6, cfg);
    late = base_config(6 + SLICES, 2, 3, 1, 4, 14'b100);
    late.regs[0][0] = 1'b0;
    late.regs[4] = 4;
    late.set_csi2(32'h1800, 50, 4'b0001, 12, 0, 0, 0);
    configure(6 + SLICES, late);
    enable();

    // scrambling, part-1 and part-2 sizes, modulation, then unconfigured
    // the unconfigured slot comes between the region and its job, which must still read the
    // region with its own placement and Qm, not with the new shape
    sizer_case(6, 2, {6'b0, 10'd777, 16'h2B5D}, 0);
    sizer_case(6, 4, 32'd14, 1);
    sizer_case(6, 5, 32'h2000, 1);
    cfg = model.users[6].next_cfg.copy();
    cfg.regs[0][4:1] = 4'd6;
    cfg.regs[0][13:5] = 9'd3;
    sizer_case(6, 0, cfg.regs[0], 0);
    cfg.regs[0][0] = 1'b0;
    cfg.regs[0][4:1] = 4'd2;
    cfg.regs[0][13:5] = 9'd1;
    sizer_case(6, 0, cfg.regs[0], 1, 1);

    // a user that becomes configured while its slot starts
    late.regs[0][0] = 1'b1;
    slot = slot_res(late, 6 + SLICES, rng);
    write_at_slot_start(6, 6 + SLICES, 0, late.regs[0], 88, slot);
    wait_slot_end(6 + SLICES, 1);
    wait_drain(3000, "slot of a user configured during sizing");
    push_slot(6, 6 + SLICES);
    wait_slot_end(6 + SLICES, 2);
    send_result(6 + SLICES, 0, 0, model.users[6 + SLICES].region_slot, 4000);
    wait_drain(3000, "job of a user configured during sizing");
    check_user(6 + SLICES, "user configured during sizing");
    check_counters("sizer race");
  endtask

  // next slots of one user while its job reads the old region
  // the old region holds 120 candidates, of which rank entry 0 takes 60, the first UL-SCH word being
  // candidate 43. Each next slot is 12 candidates and nothing else.
  task automatic slot_overlap_cases();
    user_config old_cfg;
    user_config new_cfg;
    int user;
    int slice;
    int csi2_left;
    user = 5;
    slice = user % SLICES;
    watchdog_cycles = cycle + 40000;
    old_cfg = base_config(user, 4, 4, 0, 5, 14'h0);
    old_cfg.regs[4] = 6;
    old_cfg.set_csi2(32'h1000, 200, 4'b0011, 60, 120, 0, 0);
    configure(user, old_cfg);
    enable();

    push_slot(slice, user);
    wait_slot_end(user, 1);
    wait_drain(3000, "slot before the overlap");
    check_user(user, "slot before the overlap");
    new_cfg = base_config(user, 2, 1, 0, 0, 14'h0);
    new_cfg.set_csi2(32'h1000, 12, 4'b0001, 12, 0, 0, 0);
    configure(user, new_cfg);

    // both outputs held, so the first pass stops once the UCI FIFO is full
    uci_hold[slice / 4] = 1;
    dat_hold[slice] = 1;
    send_result(user, 0, 0, 0, 4000);
    wait_results();
    wait_cycles(60);
    apb_expect(user_address(user, 9), 32'h0, "region under its job", 32'h0000_0013);

    // a next slot during the first pass merges the passes, and the merged walk passes the
    // candidates that the first pass has read without a word leaving, so the slot ends at once
    push_slot(slice, user);
    while (model.users[user].slot != 1) @(posedge clk);
    wait_cycles(60);
    if (model.users[user].held_csi2.size() < 20)
      fail($sformatf("first pass of the old job not held: %0d words left", model.users[user].held_csi2.size()));
    if (slots_ended[user] != 2) fail("the next slot waited for the first pass");
    apb_expect(user_address(user, 9), {28'h0, 2'd1, 1'b0, 1'b1}, "next slot during the first pass", 32'h0000_001F);
    send_result(user, 0, 0, 1, 4000);
    wait_results();
    check_counters("result for the next slot during the first pass", 0);

    // a further slot, behind which the ended slot waits with its entry, so that the further
    // slot's result is a duplicate
    push_slot(slice, user);
    wait_slot_end(user, 3);
    wait_cycles(60);
    if (model.users[user].held_csi2.size() < 20)
      fail($sformatf("old job ended early: %0d CSI part-2 words left", model.users[user].held_csi2.size()));
    apb_expect(user_address(user, 9), {28'h0, 2'd1, 1'b0, 1'b1}, "further slot during the first pass",
               32'h0000_001F);
    send_result(user, 0, 0, 2, 4000);
    wait_results();
    check_counters("further slot during the first pass", 0);

    // the merged walk reads in candidate order, so CSI part-2 words after candidate 43 wait
    // behind the UL-SCH words that the held data output keeps in the read buffer
    uci_hold[slice / 4] = 0;
    wait_cycles(200);
    csi2_left = model.users[user].held_csi2.size();
    if (csi2_left == 0 || csi2_left > 60 - 43)
      fail($sformatf("merged walk stopped at the wrong word: %0d CSI part-2 words left", csi2_left));
    if (model.users[user].held_data.size() < 40)
      fail($sformatf("held UL-SCH left while the data output was held: %0d words left",
                     model.users[user].held_data.size()));

    // the old job ends, and the waiting slot takes its job at once, then the further slot its own
    dat_hold[slice] = 0;
    wait_drain(4000, "job of the waiting slot");
    check_user(user, "after the waiting slot's job");
    send_result(user, 0, 0, 2, 4000);
    wait_drain(2000, "job of the further slot");
    check_user(user, "after the further slot's job");
    check_counters("slot overlap");
  endtask

  // merged passes on every slice
  // local user 1 of each slice reads and local user 2 writes beside it. A region of 40
  // candidates, each CSI part 2 for entries 0 and 1, is more than the read buffer and the UCI
  // FIFO hold, so a first pass behind held UCI outputs stops with words left. The scrambling word
  // keeps its reset value, which saves a write for each of the 16 users
  function automatic user_config merge_config(int user, int csi1, int count0, int count1);
    user_config cfg;
    cfg = base_config(user, 2, 1, 0, 3, 14'h0);
    cfg.regs[2] = 0;
    cfg.regs[4] = csi1;
    cfg.set_csi2(32'h1000, 200, 4'b0011, count0, count1, 0, 0);
    return cfg;
  endfunction

  task automatic merge_cases();
    int readers[SLICES];
    int writers[SLICES];
    watchdog_cycles = cycle + 60000;
    for (int s = 0; s < SLICES; s++) begin
      readers[s] = SLICES + s;
      writers[s] = 2 * SLICES + s;
      configure(readers[s], merge_config(readers[s], 0, 40, 40));
      configure(writers[s], merge_config(writers[s], 0, 40, 40));
    end
    enable();
    same_bank_writes(readers, writers);
    held_first_pass(readers);
    split_cases(readers, writers);
    for (int s = 0; s < SLICES; s++) begin
      check_user(readers[s], "merge cases");
      check_user(writers[s], "merge cases");
    end
    check_counters("merge cases");
  endtask

  // two writes on one bank
  // the reader's job has a failed CSI part 1 and reads its region to the data output, which is
  // ready a quarter of the cycles. Its next slot and the writer's slot come RE by RE on one
  // stream, so each candidate of the reader waits at the head of the write queue for the job,
  // with the writer's candidate of the same index, and so of the same bank, behind it
  task automatic same_bank_writes(int readers[SLICES], int writers[SLICES]);
    for (int s = 0; s < SLICES; s++) push_slot(s, readers[s]);
    for (int s = 0; s < SLICES; s++) wait_slot_end(readers[s], slots_ended[readers[s]] + queued_slots[readers[s]]);
    wait_drain(2000, "regions before the same-bank writes");
    ready_percent_data = 25;
    for (int s = 0; s < SLICES; s++) send_result(readers[s], 0, 1, model.users[readers[s]].slot, 4000);
    wait_results();
    wait_cycles(16);
    for (int s = 0; s < SLICES; s++) begin
      re_t reader_res[$];
      re_t writer_res[$];
      reader_res = slot_res(model.users[readers[s]].next_cfg, readers[s], rng);
      writer_res = slot_res(model.users[writers[s]].next_cfg, writers[s], rng);
      queued_slots[readers[s]]++;
      queued_slots[writers[s]]++;
      foreach (reader_res[i]) begin
        stream_queue[s].push_back(reader_res[i]);
        stream_queue[s].push_back(writer_res[i]);
      end
    end
    for (int s = 0; s < SLICES; s++) begin
      wait_slot_end(readers[s], slots_ended[readers[s]] + queued_slots[readers[s]]);
      wait_slot_end(writers[s], slots_ended[writers[s]] + queued_slots[writers[s]]);
    end
    wait_drain(4000, "same-bank writes");
    ready_percent_data = 100;

    // both regions read back
    for (int s = 0; s < SLICES; s++) begin
      send_result(readers[s], 0, 1, model.users[readers[s]].slot, 4000);
      send_result(writers[s], 0, 1, model.users[writers[s]].slot, 4000);
    end
    wait_drain(4000, "regions after the same-bank writes");
  endtask

  // next slot behind a held first pass
  // the merged pass steps over the words that the first pass has read, so the next slot's two
  // candidates reach the banks while both UCI outputs stay held, and the held count shows them
  task automatic held_first_pass(int readers[SLICES]);
    for (int s = 0; s < SLICES; s++) push_slot(s, readers[s]);
    for (int s = 0; s < SLICES; s++) wait_slot_end(readers[s], slots_ended[readers[s]] + queued_slots[readers[s]]);
    wait_drain(2000, "regions before the held first pass");
    uci_hold = 2'b11;
    for (int s = 0; s < SLICES; s++) send_result(readers[s], 0, 0, model.users[readers[s]].slot, 4000);
    wait_results();
    wait_cycles(60);
    for (int s = 0; s < SLICES; s++) begin
      if (model.users[readers[s]].held_csi2.size() < 10)
        fail($sformatf("slice %0d: first pass not held, %0d words left", s, model.users[readers[s]].held_csi2.size()));
      configure(readers[s], merge_config(readers[s], 0, 2, 2));
    end
    for (int s = 0; s < SLICES; s++) push_slot(s, readers[s]);
    for (int s = 0; s < SLICES; s++) wait_slot_end(readers[s], slots_ended[readers[s]] + queued_slots[readers[s]]);
    wait_cycles(40);
    for (int s = 0; s < SLICES; s++)
      apb_expect(user_address(readers[s], 9), model.user_status(readers[s]),
                 $sformatf("next slot behind the held first pass of user %0d", readers[s]), 32'h03FF_001F);
    uci_hold = 2'b00;
    wait_drain(3000, "held first pass");
  endtask

  // a stream that waits until some cycles after the result for the user's region has moved
  task automatic hold_stream(int stream, int user, int delay);
    stream_stop[stream] = 1;
    stop_user[stream] = user;
    stop_delay[stream] = delay;
    stop_until[stream] = 0;
  endtask

  // the reader's next slot meets its job as it starts. The writer's first two candidates follow
  // the slot start on the stream, so that candidate 1 holds bank 1 in the first cycle in which
  // the job's first pass could read its own candidate 1, and the passes merge after candidate 0
  task automatic slot_behind_result(int slice, int reader, int writer);
    re_t reader_res[$];
    re_t writer_res[$];
    reader_res = slot_res(model.users[reader].next_cfg, reader, rng);
    writer_res = slot_res(model.users[writer].next_cfg, writer, rng);
    queued_slots[reader]++;
    queued_slots[writer]++;
    hold_stream(slice, reader, SLOT_BEHIND_RESULT);
    stream_queue[slice].push_back(reader_res.pop_front());
    repeat (2) stream_queue[slice].push_back(writer_res.pop_front());
    foreach (reader_res[i]) stream_queue[slice].push_back(reader_res[i]);
    foreach (writer_res[i]) stream_queue[slice].push_back(writer_res[i]);
    send_result(reader, 0, 0, model.users[reader].slot, 4000);
    while (stream_stop[slice]) @(posedge clk);
  endtask

  // protocol cases 14 and 15 on every slice
  // case 14 reads a region of two candidates, both CSI part 2 for the job's entry, with the UCI
  // outputs held. The next slot has three, the first two for entry 0, after nine REs of CSI part
  // 1, so that the writer's candidates are queued ahead of its own, and case 15 reads it with the
  // data outputs held. Its second CSI part-2 word must leave with the end bit while the UL-SCH
  // word still waits
  task automatic split_cases(int readers[SLICES], int writers[SLICES]);
    for (int s = 0; s < SLICES; s++) configure(readers[s], merge_config(readers[s], 9, 2, 3));
    uci_hold = 2'b11;
    for (int s = 0; s < SLICES; s++) slot_behind_result(s, readers[s], writers[s]);
    for (int s = 0; s < SLICES; s++) wait_slot_end(readers[s], slots_ended[readers[s]] + queued_slots[readers[s]]);
    wait_cycles(40);
    uci_hold = 2'b00;
    wait_drain(2000, "case 14");
    for (int s = 0; s < SLICES; s++) send_result(writers[s], 0, 1, model.users[writers[s]].slot, 4000);
    wait_drain(2000, "writers' regions of case 14");

    dat_hold = '1;
    for (int s = 0; s < SLICES; s++) slot_behind_result(s, readers[s], writers[s]);
    for (int s = 0; s < SLICES; s++) begin
      longint start;
      start = cycle;
      while (model.users[readers[s]].held_csi2.size() != 0 && cycle - start < 400) @(posedge clk);
      if (model.users[readers[s]].held_csi2.size() != 0 || model.users[readers[s]].held_data.size() != 1)
        fail($sformatf("case 15, slice %0d: %0d CSI part-2 words and %0d UL-SCH words left with the data output held",
                       s, model.users[readers[s]].held_csi2.size(), model.users[readers[s]].held_data.size()));
    end
    dat_hold = '0;
    wait_drain(2000, "case 15");
    for (int s = 0; s < SLICES; s++) begin
      send_result(readers[s], 0, 0, model.users[readers[s]].slot, 4000);
      send_result(writers[s], 0, 1, model.users[writers[s]].slot, 4000);
    end
    wait_drain(2000, "jobs after case 15");
  endtask

  // the longest wait that a part-2 job puts on the input and on the slice's next job
  // user 0's region is exactly full and every candidate is CSI part 2 for entry 0, and user 8
  // sends only UL-SCH on the same stream, one RE of user 0 to three of user 8
  task automatic feed_stream(int stream, re_t re);
    while (stream_queue[stream].size() >= 1) @(posedge clk);
    stream_queue[stream].push_back(re);
  endtask

  task automatic feed_filler(int stream, int user, user_config cfg);
    if (filler_res.size() == 0) begin
      filler_res = slot_res(cfg, user, rng);
      queued_slots[user]++;
    end
    feed_stream(stream, filler_res.pop_front());
  endtask

  task automatic feed_interleaved(int user, user_config cfg, int filler, user_config filler_cfg);
    re_t slot[$];
    slot = slot_res(cfg, user, rng);
    queued_slots[user]++;
    foreach (slot[i]) begin
      feed_stream(0, slot[i]);
      repeat (3) feed_filler(0, filler, filler_cfg);
    end
  endtask

  task automatic second_pass_delay_cases();
    user_config full_cfg;
    user_config filler_cfg;
    user_config small_cfg;
    int longest_wait;
    int run;
    bit watching;
    int first_pass_left;
    longint small_accepted;
    longint traffic_end;
    int second_pass_left;
    int after_traffic;
    int job_wait;
    watchdog_cycles = cycle + 80000;
    // symbols 0, 1 and 3, so that the candidates reach the last symbol and the region ends with it
    full_cfg = base_config(0, 2, 20, 0, 3, 14'b100);
    full_cfg.regs[4] = 12;
    full_cfg.set_csi2(32'h1000, REGION_CANDIDATES, 4'b0001, REGION_CANDIDATES, 0, 0, 0);
    configure(0, full_cfg);
    filler_cfg = base_config(8, 2, 100, 0, 13, 14'h0);
    configure(8, filler_cfg);
    small_cfg = base_config(16, 2, 1, 0, 0, 14'h0);
    small_cfg.set_csi2(32'h1000, 12, 4'b0001, 12, 0, 0, 0);
    configure(16, small_cfg);
    enable();

    // a complete region of user 16 that waits for its result
    push_slot(0, 16);
    wait_slot_end(16, 1);
    wait_drain(2000, "region of user 16");

    // user 0's first slot, and its result once its CSI part 1 has left
    fork
      begin
        while (!(model.users[0].in_slot && model.users[0].k >= 1 && model.users[0].direct_uci.size() == 0))
          @(posedge clk);
        send_result(0, 0, 0, 0, 4000);
      end
    join_none
    feed_interleaved(0, full_cfg, 8, filler_cfg);
    repeat (32) feed_filler(0, 8, filler_cfg);
    while (first_csi2_cycle[0] < 0) feed_filler(0, 8, filler_cfg);

    // the next slot's candidate 0 meets the first pass, and the input waits for the rest of it
    longest_wait = 0;
    run = 0;
    watching = 1;
    first_pass_left = -1;
    fork
      begin
        while (watching) begin
          @(posedge clk);
          if (first_pass_left < 0 && model.users[0].slot == 1) first_pass_left = model.users[0].held_csi2.size();
          if (presenting[0] && llr_ready[0] !== 1'b1) run++;
          else run = 0;
          if (run > longest_wait) longest_wait = run;
        end
      end
    join_none
    feed_interleaved(0, full_cfg, 8, filler_cfg);
    wait_slot_end(0, 2);
    watching = 0;
    info($sformatf("first pass left %0d words at the next slot's start, longest input wait %0d cycles",
                   first_pass_left, longest_wait));

    // the next slot merges the passes, and the merged walk restarts at word 0 within 8 cycles of
    // the slot start entering the write queue. The pins see the slice's stop through the credit loop
    if (longest_wait > 8 + 8)
      fail($sformatf("input waited %0d cycles on the job, more than %0d", longest_wait, 8 + 8));
    if (first_pass_left < REGION_CANDIDATES - 40)
      fail($sformatf("not the worst case: %0d words of the first pass left", first_pass_left));
    $display("FIGURE second_pass_input_wait_cycles %0d", longest_wait);

    // a failed CSI part 1 for the region of the second slot while user 8 fills the data output
    repeat (40) feed_filler(0, 8, filler_cfg);
    send_result(0, 0, 1, 1, 4000);
    while (model.jobs[0] == null) feed_filler(0, 8, filler_cfg);
    repeat (40) feed_filler(0, 8, filler_cfg);
    send_result(16, 0, 0, 0, 4000);
    while (result_queue.size() != 0 || result_presenting) feed_filler(0, 8, filler_cfg);
    small_accepted = part1_moved_cycle;
    repeat (1500) feed_filler(0, 8, filler_cfg);
    while (stream_queue[0].size() != 0 || presenting[0] || model.users[8].direct_data.size() != 0)
      @(posedge clk);
    traffic_end = direct_seen_cycle[8];
    second_pass_left = model.users[0].held_data.size();
    while (first_csi2_cycle[16] < 0) @(posedge clk);
    after_traffic = int'(first_csi2_cycle[16] - traffic_end);
    job_wait = int'(first_csi2_cycle[16] - small_accepted);
    info($sformatf("second pass left %0d of %0d words when user 8 stopped; user 16's job began %0d cycles later",
                   second_pass_left, REGION_CANDIDATES, after_traffic));

    // after the direct traffic the second pass takes one word a cycle, then the read path (about 4),
    // the status return (2), the select (2) and the job's 10 cycles to the UCI pins
    if (first_csi2_cycle[16] <= traffic_end)
      fail("the next job of the slice started while direct UL-SCH still filled the data output");
    if (second_pass_left < REGION_CANDIDATES - 40)
      fail($sformatf("second pass not held by the direct traffic: %0d words left", second_pass_left));
    if (after_traffic < second_pass_left || after_traffic > second_pass_left + 4 + 2 + 2 + 10)
      fail($sformatf("next job %0d cycles after the direct traffic, with %0d second-pass words left",
                     after_traffic, second_pass_left));
    $display("FIGURE second_pass_job_wait_cycles %0d", job_wait);
    wait_drain(4000, "second pass delay");
    check_counters("second pass delay");
  endtask

  // next slot on the first pass of user 12
  // slot A fills the ring of local user 1 of slice 4 and slot B follows at once, so B's candidate
  // 0 reaches ring word 0 while A's first pass still has almost every word. The input waits only
  // for the merged walk's restart, as in second_pass_delay
  task automatic next_slot_merge_case();
    localparam int USER = 12;
    localparam int FILLER = 4;
    localparam int NEXT_CANDIDATES = 120;
    localparam int WAIT_LIMIT = 25;
    string what;
    user_config full_cfg;
    user_config next_cfg;
    user_config filler_cfg;
    int slot_a;
    int slot_b;
    int longest_wait;
    int run;
    bit watching;
    int first_pass_left;
    what = "next slot merge";
    watchdog_cycles = cycle + 20000;
    full_cfg = entry0_config(USER, 20, 2, 0, REGION_CANDIDATES);
    next_cfg = entry0_config(USER, NEXT_CANDIDATES / 12, 0, 0, NEXT_CANDIDATES);
    filler_cfg = base_config(FILLER, 2, 100, 0, 13, 14'h0);
    configure(USER, full_cfg);
    configure(FILLER, filler_cfg);
    enable();
    watch_pins();

    // slot A and its result while it fills
    fork
      begin
        while (!model.users[USER].in_slot) @(posedge clk);
        configure(USER, next_cfg);
        while (model.users[USER].candidate < REGION_CANDIDATES - 80) @(posedge clk);
        send_result(USER, 0, 0, model.users[USER].slot, 4000);
      end
    join_none
    feed_interleaved(USER, full_cfg, FILLER, filler_cfg);
    slot_a = model.users[USER].slot;
    slot_b = (slot_a + 1) % 4;

    // slot B behind it
    longest_wait = 0;
    run = 0;
    watching = 1;
    first_pass_left = -1;
    fork
      begin
        while (watching) begin
          @(posedge clk);
          if (first_pass_left < 0 && model.users[USER].slot == slot_b)
            first_pass_left = REGION_CANDIDATES - csi2_words[USER][slot_a];
          if (presenting[0] && llr_ready[0] !== 1'b1) run++;
          else run = 0;
          if (run > longest_wait) longest_wait = run;
        end
      end
    join_none
    feed_interleaved(USER, next_cfg, FILLER, filler_cfg);
    wait_slot_end(USER, 2);
    watching = 0;
    info($sformatf("%s: first pass of user %0d left %0d words at B's start, longest input wait %0d cycles",
                   what, USER, first_pass_left, longest_wait));
    // W of a kept region with no other job issued first
    if (longest_wait > WAIT_LIMIT)
      fail($sformatf("%s: input waited %0d cycles on user %0d's job, more than %0d", what, longest_wait, USER, WAIT_LIMIT));
    if (first_pass_left < REGION_CANDIDATES - 40)
      fail($sformatf("%s: not the worst case, %0d words of the first pass left", what, first_pass_left));

    // both regions read whole
    wait_drain(4000, {what, ", slot B"});
    send_result(USER, 0, 0, slot_b, 4000);
    wait_drain(2000, what);
    info($sformatf("%s: %s; %s", what, csi2_job_text(USER, slot_a), csi2_job_text(USER, slot_b)));
    if (!csi2_job_whole(USER, slot_a, REGION_CANDIDATES)) fail($sformatf("%s: A's job sent %s", what, csi2_job_text(USER, slot_a)));
    if (!csi2_job_whole(USER, slot_b, NEXT_CANDIDATES)) fail($sformatf("%s: B's job sent %s", what, csi2_job_text(USER, slot_b)));
    check_user(USER, what);
    check_counters(what);
  endtask

  // 30 PRBs over symbols 0 and 1, CSI part 1 on four REs of symbol 0, and rank entries 0 and 1 of
  // `payload` and 8 REs. Entry 1's REs lie among entry 0's, so the region holds `payload`
  // candidates, and a job of entry 1 sends 8 CSI part-2 words and the others as held UL-SCH
  function automatic user_config entry1_config(int user, int payload);
    user_config cfg;
    cfg = base_config(user, 2, 30, 0, 1, 14'h0);
    cfg.regs[4] = 4;
    cfg.set_csi2(32'h1000, 8191, 4'b0011, payload, 8, 0, 0);
    return cfg;
  endfunction

  // a kept region behind another user's job
  // user 8's job of entry 1 on a full region holds 672 UL-SCH words, which leave only in the free
  // cycles of slice 0's data output. User 0's slot and its next slot fill that output with direct
  // UL-SCH, so user 8's job still reads when user 0's next slot reaches the store. User 0's region
  // is claimed by then, so it must be kept, wait for user 8's job and be read by its own
  task automatic busy_readout_keep_case();
    localparam int ROUNDS = 2;
    localparam int BUSY_WORDS = 100;
    string what;
    int errors_before;
    errors_before = errors;
    watchdog_cycles = cycle + 16000;
    configure(8, entry1_config(8, REGION_CANDIDATES));
    configure(0, entry0_config(0, 12, 1, 4, 20));
    enable();
    watch_pins();

    for (int round = 0; round < ROUNDS; round++) begin
      re_t slot[$];
      re_t last;
      int holder_slot;
      int kept_slot;
      int next_slot;
      int holder_left;
      what = $sformatf("kept region behind another user's job, round %0d", round);
      info(what);

      // user 8's slot, and its job once the result has moved
      push_slot(0, 8);
      wait_slot_end(8, round + 1);
      while (model.users[8].direct_uci.size() != 0) @(posedge clk);
      holder_slot = model.users[8].slot;
      first_held_cycle[8] = -1;
      send_result(8, 1, 0, holder_slot, 1000);
      while (first_held_cycle[8] < 0) @(posedge clk);

      // user 0's slot but its last RE, which moves 20 cycles after the result, with the next slot
      // right behind it
      slot = slot_res(model.users[0].next_cfg, 0, rng);
      last = slot.pop_back();
      queued_slots[0]++;
      foreach (slot[i]) stream_queue[0].push_back(slot[i]);
      while (stream_queue[0].size() != 0 || presenting[0]) @(posedge clk);
      kept_slot = model.users[0].slot;
      next_slot = (kept_slot + 1) % 4;
      hold_stream(0, 0, 20);
      stream_queue[0].push_back(last);
      push_slot(0, 0);
      while (model.users[0].direct_uci.size() != 0) @(posedge clk);
      send_result(0, 0, 0, kept_slot, 1000);
      while (!(model.users[0].in_slot && model.users[0].slot == next_slot)) @(posedge clk);
      holder_left = model.users[8].held_data.size();
      info($sformatf("%s: user 0's next slot started with %0d of user 8's held words still due", what, holder_left));
      if (holder_left < BUSY_WORDS)
        fail($sformatf("%s: user 8's job had only %0d held words left at user 0's next slot", what, holder_left));

      // user 8's job, then the kept region's own
      wait_slot_end(0, 2 * round + 2);
      wait_drain(3000, what);
      info($sformatf("%s: %s; %s", what, csi2_job_text(8, holder_slot), csi2_job_text(0, kept_slot)));
      if (!csi2_job_whole(8, holder_slot, 8)) fail($sformatf("%s: user 8's job sent %s", what, csi2_job_text(8, holder_slot)));
      if (!csi2_job_whole(0, kept_slot, 20))
        fail($sformatf("%s: the kept region's job sent %s, expected 20 with the end bit on word 19", what,
                       csi2_job_text(0, kept_slot)));
      apb_expect(ADDR_SLICE + 8, 32'h0, {what, ", DISCARDED_REGIONS of slice 0"});
      apb_expect(ADDR_JOBS_STALE, 32'h0, {what, ", JOBS_STALE"});

      // the next slot filled beside the kept region and takes its own job
      send_result(0, 0, 0, next_slot, 4000);
      wait_drain(2000, {what, ", job of the next slot"});
      if (!csi2_job_whole(0, next_slot, 20))
        fail($sformatf("%s, job of the next slot: %s", what, csi2_job_text(0, next_slot)));

      // the model's readout stays with a job that never ran, so a later round would only wait
      if (errors != errors_before) break;
    end
    check_user(0, "kept region behind another user's job");
    check_user(8, "kept region behind another user's job");
    check_counters("kept region behind another user's job");
    report_errors("kept region behind another user's job", errors_before);
  endtask

  // user 0's slots back to back on stream 0, `count` of them, each with its result for rank entry 1
  // and a slack of 3000 once its CSI part-1 words have left. Returns the REs moved on stream 0, the
  // cycles from the first RE to the last, the cycles in between in which the stream waited, and the
  // fewest held UL-SCH words still due as the third or a later slot started
  task automatic back_to_back_slots(int count, output int moved, output int span, output int waits,
                                    output int longest, output int least_due, input int user = 0);
    placement place;
    int stream;
    int total;
    int run;
    int opened;
    bit was_open;
    place = new(model.users[user].next_cfg);
    stream = user % STREAMS;
    total = count * place.total();
    generators++;
    fork
      begin
        send_after_csi1(user, count, 1, 3000);
        generators--;
      end
    join_none
    repeat (count) push_slot(stream, user);

    moved = 0;
    span = 0;
    waits = 0;
    longest = 0;
    least_due = -1;
    run = 0;
    opened = 0;
    was_open = 0;
    while (moved < total) begin
      @(posedge clk);
      if (llr_valid[stream] === 1'b1 && llr_ready[stream] === 1'b1) begin
        moved++;
        run = 0;
      end else if (llr_valid[stream] === 1'b1 && moved != 0) begin
        waits++;
        run++;
        if (run > longest) longest = run;
      end
      if (moved != 0) span++;
      if (model.users[user].in_slot && !was_open) begin
        opened++;
        if (opened >= 3 && (least_due < 0 || model.users[user].held_data.size() < least_due))
          least_due = model.users[user].held_data.size();
      end
      was_open = model.users[user].in_slot;
    end
    while (generators != 0) @(posedge clk);
  endtask

  // every job of the user's last `count` slots sent its 8 CSI part-2 words with one end bit
  function automatic void check_entry1_jobs(string what, int count, int user = 0);
    int words;
    int ends;
    words = 0;
    ends = 0;
    for (int slot = 0; slot < 4; slot++) begin
      words += csi2_words[user][slot];
      ends += csi2_ends[user][slot];
    end
    info($sformatf("%s: %0d slots, %0d jobs ended, %0d CSI part-2 words", what, count, ends, words));
    if (ends != count || words != 8 * count)
      fail($sformatf("%s: %0d jobs ended with %0d CSI part-2 words for %0d slots of 8", what, ends, words, count));
  endfunction

  // candidates up to the slot's last symbol, for each local user of slice 0
  // users 0, 8 and 16 in turn send 96 REs over symbols 0 to 3 with CSI part 1 on REs 0, 6, 12 and
  // 18 of symbol 0 and 72 candidates of entry 0 up to REs 0, 6, 12 and 18 of symbol 3, the last
  // symbol, which is odd. The result moves once the CSI part-1 words have left, so a region that
  // ended with symbol 3's first RE would take its job before its last four candidates
  task automatic late_candidates_case();
    localparam int CANDIDATES = 72;
    int users[3] = '{0, 8, 16};
    string what;
    int slot;
    int errors_before;
    errors_before = errors;
    watchdog_cycles = cycle + 12000;
    foreach (users[i]) configure(users[i], entry0_config(users[i], 2, 3, 4, CANDIDATES));
    enable();
    watch_pins();
    foreach (users[i]) begin
      what = $sformatf("candidates in the last symbol, user %0d", users[i]);
      push_slot(0, users[i]);
      while (!(model.users[users[i]].in_slot && model.users[users[i]].direct_uci.size() == 0)) @(posedge clk);
      slot = model.users[users[i]].slot;
      send_result(users[i], 0, 0, slot, 4000);
      wait_slot_end(users[i], 1);
      wait_drain(3000, what);
      info($sformatf("%s: %s", what, csi2_job_text(users[i], slot)));
      if (!csi2_job_whole(users[i], slot, CANDIDATES))
        fail($sformatf("%s: the job sent %s, expected %0d with the end bit on the last", what,
                       csi2_job_text(users[i], slot), CANDIDATES));
      check_user(users[i], what);
    end
    check_counters("candidates in the last symbol");
    report_errors("candidates in the last symbol", errors_before);
  endtask

  // jobs of back-to-back slots that fill the data output's free cycles
  // user 0's slots follow each other at once, with 340 candidates and 16 UL-SCH REs in symbol 0 and
  // 360 UL-SCH REs in symbol 1. A job of entry 1 holds 332 UL-SCH words, which leave only in the
  // data output's free cycles, and a slot has 344 of them, all in symbol 0. Each region ends with
  // its symbol 1's first RE, so its job starts while direct UL-SCH keeps the data output busy, and
  // all its held words are due as the next slot starts. Over 24 slots every job must run, and the
  // input never waits
  task automatic sustained_jobs_case();
    localparam int SLOTS = 24;
    localparam int HELD_DATA = 332;
    localparam int IN_FLIGHT = 12;
    string what;
    int moved;
    int span;
    int waits;
    int longest;
    int least_due;
    int errors_before;
    errors_before = errors;
    what = "jobs of back-to-back slots";
    watchdog_cycles = cycle + 24000;
    configure(0, entry1_config(0, 340));
    enable();
    watch_pins();

    back_to_back_slots(SLOTS, moved, span, waits, longest, least_due);
    info($sformatf("%s: %0d REs in %0d cycles, stream 0 waited %0d cycles, the longest wait %0d cycles",
                   what, moved, span, waits, longest));
    info($sformatf("%s: at least %0d held UL-SCH words due as each slot from the third started", what, least_due));
    if (waits != 0) fail($sformatf("%s: stream 0 waited %0d cycles, the longest wait %0d cycles", what, waits, longest));

    // all but what the read buffer and the output stages hold, so each job had only the next
    // slot's free cycles for its words
    if (least_due < HELD_DATA - IN_FLIGHT)
      fail($sformatf("%s: only %0d held words due as a later slot started, so the jobs left free cycles unused",
                     what, least_due));
    wait_drain(4000, what);
    check_entry1_jobs(what, SLOTS);
    check_user(0, what);
    check_counters(what);
    report_errors(what, errors_before);
  endtask

  // next slots on the words of a running job, on slice 3
  // user 3 (local user 0 of slice 3) sends slots of REGION_CANDIDATES candidates back to back on
  // stream 3, as ring_full_rate does for user 0, so candidate i of the second slot lands on word i
  // of the first slot's region while its job reads it. The write must wait until the second pass
  // has read past that word. The data outputs are ready in 85% of cycles, so the second pass stalls
  // now and then with writes queued behind the head, and a write that moves up the queue carries a
  // permission formed behind it
  task automatic second_pass_writes_case();
    localparam int USER = 3;
    localparam int SLOTS = 2;
    string what;
    int moved;
    int span;
    int waits;
    int longest;
    int least_due;
    int first_ended;
    int due_at_next;
    bit sent;
    int errors_before;
    errors_before = errors;
    what = "next slot on a running job's words, slice 3";
    watchdog_cycles = cycle + 10000;
    configure(USER, entry1_config(USER, REGION_CANDIDATES));
    enable();
    watch_pins();
    ready_percent_data = 85;

    // held words due as the first job is issued, while the second slot is still open
    first_ended = slots_ended[USER];
    due_at_next = -1;
    sent = 0;
    fork
      begin
        while (!sent && !(model.users[USER].in_slot && slots_ended[USER] == first_ended + 1)) @(posedge clk);
        while (!sent && slots_ended[USER] == first_ended + 1 && model.users[USER].held_data.size() == 0)
          @(posedge clk);
        if (!sent && slots_ended[USER] == first_ended + 1) due_at_next = model.users[USER].held_data.size();
      end
    join_none

    back_to_back_slots(SLOTS, moved, span, waits, longest, least_due, USER);
    sent = 1;
    info($sformatf("%s: %0d REs in %0d cycles, stream 3 waited %0d cycles, the longest wait %0d cycles",
                   what, moved, span, waits, longest));
    info($sformatf("%s: %0d held UL-SCH words due as the first job was issued in the second slot", what, due_at_next));
    if (due_at_next < REGION_CANDIDATES - 40)
      fail($sformatf("%s: %0d held words due as the first job was issued in the second slot, so its writes may not meet unread words",
                     what, due_at_next));
    wait_drain(4000, what);
    check_entry1_jobs(what, SLOTS, USER);
    check_user(USER, what);
    check_counters(what);
    report_errors(what, errors_before);
  endtask

  // next slots that start while random regions are read, with outputs ready 70% of the time
  // half of the users get a large region that overflows or holds entries with different end symbols
  task automatic merge_random_cases();
    int users[3] = '{2, 10, 18};
    user_config cfg;
    watchdog_cycles = cycle + 400000;
    foreach (users[i]) begin
      cfg = random_config(users[i]);
      if (rng.chance(50)) begin
        cfg = base_config(users[i], 2, rng.range(10, 30), 0, 13, 14'b100);
        cfg.regs[4] = rng.range(0, 16);
        cfg.set_csi2(rng.range(32'h0800, 32'h3000), rng.range(100, REGION_CANDIDATES + 200), 4'(rng.range(1, 15)),
                     rng.range(50, 900), rng.range(50, 900), rng.range(50, 900), rng.range(50, 900));
      end
      configure(users[i], cfg);
    end
    enable();
    ready_percent_data = 70;
    ready_percent_uci = 70;

    // six rounds keep the run short, since the gate-level and mutant checks repeat it
    for (int round = 0; round < 6; round++) begin
      int user;
      int slot;
      int ended;
      longint issued;
      job_record job;
      user = users[rng.range(0, 2)];
      ended = slots_ended[user];
      push_slot(2, user);
      wait_slot_end(user, ended + 1);
      slot = model.users[user].slot;
      while (model.users[user].direct_uci.size() != 0) @(posedge clk);
      issued = issue_cycle[user];
      send_result(user, rng.range(0, 3), rng.chance(15), slot, 4000);
      wait_results();
      while (issue_cycle[user] == issued) @(posedge clk);

      // the model issues a job some cycles before the slice starts it
      job = model.jobs[user % SLICES];
      if (job.words == 0) wait_cycles(40);
      while (job.words != 0 && !job.seen && cycle - issue_cycle[user] < 4000) @(posedge clk);

      // the next slot, and sometimes a further one, while the job may still be in its first pass
      wait_cycles(rng.range(0, 40));
      push_slot(2, user);
      if (rng.chance(30)) push_slot(2, user);
      wait_slot_end(user, ended + 1 + queued_slots[user]);
      wait_drain(40000, $sformatf("merge round %0d", round));
      check_user(user, $sformatf("merge round %0d", round));
    end
    check_counters("merge random");
  endtask

  // test selection
  typedef enum {
    NO_CASE,
    WORKLOAD,
    LATENCY,
    RANDOM_USERS,
    WIDE_SYMBOL,
    HARQ_SMALL,
    CSI_PLACEHOLDER,
    BANK_CONFLICT,
    MERGE_RANDOM,
    BACKPRESSURE,
    SECOND_PASS_DELAY,
    UCI_DENSE,
    HELD_CSI2_RATE,
    KEPT_REGION_RATE,
    RING_FULL_RATE,
    URGENT_MERGE_RATE,
    RESETS,
    ERRORS,
    DEADLINE_WRAP,
    MODEL_CASES,
    SLOT_OVERLAP,
    SIZER_RACE,
    MERGE_CASES,
    KEPT_REGIONS,
    KEPT_GIVEN_UP,
    RESULT_DELAYS,
    HELD_JOB_WRITES,
    RING_WAIT,
    NEXT_SLOT_MERGE,
    BUSY_READOUT_KEEP,
    SUSTAINED_JOBS,
    LATE_CANDIDATES,
    KEPT_NEXT_RESULT_12,
    HELD_JOB_WRITES_LOCAL,
    SECOND_PASS_WRITES
  } bench_case_t;

  // Each case runs in an initial block of its own, which waits for its name and clears it at the
  // end. With every case in one block, Verilator's code for that block took an hour to compile.
  bench_case_t running_case;

  task automatic run_cases(input bench_case_t cases[$]);
    foreach (cases[i]) begin
      if (i > 0) restart(cases[i].name().tolower());
      running_case = cases[i];
      wait (running_case == NO_CASE);
    end
    finish();
  endtask

  initial begin
    running_case = NO_CASE;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    trace = $test$plusargs("trace");
    model = new();
    rng = new(seed);
    power_on();
    info($sformatf("test %s, seed %0d", test_name, seed));
    case (test_name)
      "workload": run_cases('{WORKLOAD});
      "latency": run_cases('{LATENCY});
      "random_users": run_cases('{RANDOM_USERS});
      "wide_symbol": run_cases('{WIDE_SYMBOL});
      "harq_small": run_cases('{HARQ_SMALL, CSI_PLACEHOLDER});
      "bank_conflict": run_cases('{BANK_CONFLICT, MERGE_RANDOM});
      "backpressure": run_cases('{BACKPRESSURE, SECOND_PASS_DELAY});
      "uci_dense": run_cases('{UCI_DENSE, HELD_CSI2_RATE, KEPT_REGION_RATE, RING_FULL_RATE,
                               URGENT_MERGE_RATE});
      "resets": run_cases('{RESETS});
      "errors": run_cases('{ERRORS});
      "deadline_wrap": run_cases('{DEADLINE_WRAP});
      "model_cases": run_cases('{MODEL_CASES, SLOT_OVERLAP, SIZER_RACE, MERGE_CASES, KEPT_REGIONS,
                                 KEPT_GIVEN_UP, RESULT_DELAYS, HELD_JOB_WRITES, RING_WAIT,
                                 NEXT_SLOT_MERGE, BUSY_READOUT_KEEP, SUSTAINED_JOBS, LATE_CANDIDATES,
                                 KEPT_NEXT_RESULT_12, HELD_JOB_WRITES_LOCAL, SECOND_PASS_WRITES});
      default: begin
        fail($sformatf("no test named %s", test_name));
        finish();
      end
    endcase
  end

  // cases
  initial begin
    wait (running_case == WORKLOAD);
    test_workload();
    running_case = NO_CASE;
  end

  initial begin
    wait (running_case == LATENCY);
    test_latency();
    running_case = NO_CASE;
  end

  initial begin
    wait (running_case == RANDOM_USERS);
    test_random_users();
    running_case = NO_CASE;
  end

  initial begin
    wait (running_case == WIDE_SYMBOL);
    test_wide_symbol();
    running_case = NO_CASE;
  end

  initial begin
    wait (running_case == HARQ_SMALL);
    test_harq_small();
    running_case = NO_CASE;
  end

  initial begin
    wait (running_case == CSI_PLACEHOLDER);
    csi_placeholder_cases();
    running_case = NO_CASE;
  end

  initial begin
    wait (running_case == BANK_CONFLICT);
    test_bank_conflict();
    running_case = NO_CASE;
  end

  initial begin
    wait (running_case == MERGE_RANDOM);
    merge_random_cases();
    running_case = NO_CASE;
  end

  initial begin
    wait (running_case == BACKPRESSURE);
    test_backpressure();
    running_case = NO_CASE;
  end

  initial begin
    wait (running_case == SECOND_PASS_DELAY);
    second_pass_delay_cases();
    running_case = NO_CASE;
  end

  initial begin
    wait (running_case == UCI_DENSE);
    test_uci_dense();
    running_case = NO_CASE;
  end

  initial begin
    wait (running_case == HELD_CSI2_RATE);
    held_csi2_rate_case();
    running_case = NO_CASE;
  end

  initial begin
    wait (running_case == KEPT_REGION_RATE);
    kept_region_rate_case();
    running_case = NO_CASE;
  end

  initial begin
    wait (running_case == RING_FULL_RATE);
    ring_full_rate_case();
    running_case = NO_CASE;
  end

  initial begin
    wait (running_case == URGENT_MERGE_RATE);
    urgent_merge_rate_case();
    running_case = NO_CASE;
  end

  initial begin
    wait (running_case == RESETS);
    test_resets();
    running_case = NO_CASE;
  end

  initial begin
    wait (running_case == ERRORS);
    test_errors();
    running_case = NO_CASE;
  end

  initial begin
    wait (running_case == DEADLINE_WRAP);
    test_deadline_wrap();
    running_case = NO_CASE;
  end

  initial begin
    wait (running_case == MODEL_CASES);
    test_model_cases();
    running_case = NO_CASE;
  end

  initial begin
    wait (running_case == SLOT_OVERLAP);
    slot_overlap_cases();
    running_case = NO_CASE;
  end

  initial begin
    wait (running_case == SIZER_RACE);
    sizer_race_cases();
    running_case = NO_CASE;
  end

  initial begin
    wait (running_case == MERGE_CASES);
    merge_cases();
    running_case = NO_CASE;
  end

  initial begin
    wait (running_case == KEPT_REGIONS);
    kept_region_cases();
    running_case = NO_CASE;
  end

  initial begin
    wait (running_case == KEPT_GIVEN_UP);
    kept_given_up_cases();
    running_case = NO_CASE;
  end

  initial begin
    wait (running_case == RESULT_DELAYS);
    result_delay_cases();
    running_case = NO_CASE;
  end

  initial begin
    wait (running_case == HELD_JOB_WRITES);
    held_job_writes_case();
    running_case = NO_CASE;
  end

  initial begin
    wait (running_case == RING_WAIT);
    ring_wait_case();
    running_case = NO_CASE;
  end

  initial begin
    wait (running_case == NEXT_SLOT_MERGE);
    next_slot_merge_case();
    running_case = NO_CASE;
  end

  initial begin
    wait (running_case == BUSY_READOUT_KEEP);
    busy_readout_keep_case();
    running_case = NO_CASE;
  end

  initial begin
    wait (running_case == SUSTAINED_JOBS);
    sustained_jobs_case();
    running_case = NO_CASE;
  end

  initial begin
    wait (running_case == LATE_CANDIDATES);
    late_candidates_case();
    running_case = NO_CASE;
  end

  // the later offsets restart within the block
  initial begin
    wait (running_case == KEPT_NEXT_RESULT_12);
    kept_next_result_case(12);
    for (int offset = 13; offset <= 18; offset++) begin
      restart($sformatf("kept_next_result_%0d", offset));
      kept_next_result_case(offset);
    end
    running_case = NO_CASE;
  end

  initial begin
    wait (running_case == HELD_JOB_WRITES_LOCAL);
    held_job_writes_local_case();
    running_case = NO_CASE;
  end

  initial begin
    wait (running_case == SECOND_PASS_WRITES);
    second_pass_writes_case();
    running_case = NO_CASE;
  end

endmodule
