module uci_input_trace;
  import uci_pkg::*;

  // why a stream's word is refused, from the state of its head in the cycle before
  localparam int CONFLICT    = 0;
  localparam int WAIT_FIRST  = 1;
  localparam int WAIT_SECOND = 2;
  localparam int WAIT_END    = 3;
  localparam int QUEUE_OTHER = 4;
  localparam int UCI_FULL    = 5;
  localparam int DATA_FULL   = 6;
  localparam int REFILL      = 7;
  localparam int CREDIT_LOOP = 8;
  localparam int OTHER       = 9;
  localparam int CAUSES      = 10;

  // a missing credit is laid to the slice's last input hold if that hold ended at most this many
  // cycles before, which covers the 8-cycle credit loop and the drain of a full input buffer
  localparam int HOLD_MEMORY = 16;

  string hold_name [CAUSES];
  string cause_name [CAUSES];

  initial begin
    hold_name[WAIT_FIRST] = "queue head write waits, first pass";
    hold_name[WAIT_SECOND] = "queue head write waits, second pass";
    hold_name[WAIT_END] = "queue head slot end waits for the job";
    hold_name[QUEUE_OTHER] = "write queue full, other";
    hold_name[UCI_FULL] = "UCI FIFO full";
    hold_name[DATA_FULL] = "data output full";
    hold_name[REFILL] = "dispatch queue refill";
    for (int c = 0; c < CAUSES; c++) cause_name[c] = {"no credit, ", hold_name[c]};
    cause_name[CONFLICT] = "crossbar, slice granted another stream";
    cause_name[CREDIT_LOOP] = "no credit, no slice hold";
    cause_name[OTHER] = "other (reset, enable)";
  end

  // per-slice probes
  logic [SLICES-1:0] available;
  logic [SLICES-1:0] granted;
  logic [SLICES-1:0] buffer_valid;
  logic [SLICES-1:0] buffer_pop;
  logic [SLICES-1:0] store_refused;
  logic [SLICES-1:0] uci_refused;
  logic [SLICES-1:0] data_refused;
  logic [SLICES-1:0] queue_head_held;
  logic [SLICES-1:0] queue_head_write;
  logic [SLICES-1:0] queue_head_end;
  logic [SLICES-1:0] second_pass;

  for (genvar s = 0; s < SLICES; s++) begin : probe
    assign available[s]        = uci_tb.dut.u_crossbar.slice[s].available;
    assign granted[s]          = uci_tb.dut.u_crossbar.grant[s] != '0;
    assign buffer_valid[s]     = uci_tb.dut.slice[s].u_slice.head_valid;
    assign buffer_pop[s]       = uci_tb.dut.slice[s].u_slice.pop;
    assign store_refused[s]    = uci_tb.dut.slice[s].u_slice.fe_valid && !uci_tb.dut.slice[s].u_slice.fe_ready;
    assign uci_refused[s]      = uci_tb.dut.slice[s].u_slice.direct_uci_valid && !uci_tb.dut.slice[s].u_slice.direct_uci_ready;
    assign data_refused[s]     = uci_tb.dut.slice[s].u_slice.direct_data_valid && !uci_tb.dut.slice[s].u_slice.direct_data_ready;
    assign queue_head_held[s]  = uci_tb.dut.slice[s].u_slice.u_store.u_write_queue.valid[0] &&
                                 !uci_tb.dut.slice[s].u_slice.u_store.u_write_queue.may_go[0];
    assign queue_head_write[s] = uci_tb.dut.slice[s].u_slice.u_store.u_write_queue.entry[0].write;
    assign queue_head_end[s]   = uci_tb.dut.slice[s].u_slice.u_store.u_write_queue.entry[0].last;
    assign second_pass[s]      = uci_tb.dut.slice[s].u_slice.u_store.u_write_queue.second_pass;
  end

  // input hold of a slice in this cycle, -1 when it takes a word or has none
  function automatic int slice_hold(int s);
    if (!buffer_valid[s] || buffer_pop[s]) return -1;
    if (store_refused[s]) begin
      if (queue_head_held[s] && queue_head_write[s]) return second_pass[s] ? WAIT_SECOND : WAIT_FIRST;
      if (queue_head_held[s] && queue_head_end[s]) return WAIT_END;
      return QUEUE_OTHER;
    end
    if (uci_refused[s]) return UCI_FULL;
    if (data_refused[s]) return DATA_FULL;
    return REFILL;
  endfunction

  // state between edges
  longint cycle;
  longint window_seen;
  bit     was_measuring;
  bit     pending;
  bit     pending_moved [STREAMS];
  int     pending_cause [STREAMS];
  int     pending_hold [SLICES];
  int     pending_heads [SLICES];
  bit     pending_granted [SLICES];
  bit     pending_no_credit [SLICES];
  int     pending_distinct;
  int     head_cause [STREAMS];
  int     last_hold [SLICES];
  longint last_hold_cycle [SLICES];

  // window totals
  longint window_cycles;
  longint window_res;
  longint held [CAUSES][STREAMS];
  longint accepted [STREAMS];
  longint hold_cycles [CAUSES][SLICES];
  longint demand_cycles [SLICES];
  longint contended_cycles [SLICES];
  longint granted_cycles [SLICES];
  longint no_credit_cycles [SLICES];
  longint distinct_histogram [SLICES+1];
  longint distinct_sum;
  longint signature;

  // users of the slots that each stream has finished, over the whole run
  int slot_users [STREAMS][$];

  function automatic void clear_window();
    window_cycles = 0;
    window_res = 0;
    distinct_sum = 0;
    signature = 0;
    foreach (accepted[t]) accepted[t] = 0;
    foreach (held[c, t]) held[c][t] = 0;
    foreach (hold_cycles[c, s]) hold_cycles[c][s] = 0;
    for (int s = 0; s < SLICES; s++) begin
      demand_cycles[s] = 0;
      contended_cycles[s] = 0;
      granted_cycles[s] = 0;
      no_credit_cycles[s] = 0;
    end
    foreach (distinct_histogram[k]) distinct_histogram[k] = 0;
  endfunction

  initial begin
    cycle = 0;
    window_seen = 0;
    was_measuring = 0;
    pending = 0;
    clear_window();
    for (int t = 0; t < STREAMS; t++) head_cause[t] = OTHER;
    for (int s = 0; s < SLICES; s++) begin
      last_hold[s] = -1;
      last_hold_cycle[s] = -1000;
    end
  end

  // Sample at the falling edge, where the signals hold what the next rising edge takes, and book
  // a cycle one cycle late, once the bench's window count shows whether it counted that edge. The
  // bench opens and closes its window from another process at the same edge, in an order that
  // differs between simulators.
  always @(negedge uci_tb.clk) begin
    longint seen;
    cycle++;

    if (uci_tb.measuring && !was_measuring) clear_window();

    // book the last edge if the bench counted it
    seen = uci_tb.measure_cycles;
    if (seen < window_seen) window_seen = 0;
    if (pending && seen == window_seen + 1) begin
      window_cycles++;
      for (int t = 0; t < STREAMS; t++) begin
        if (pending_moved[t]) begin
          accepted[t]++;
          window_res++;
          signature = signature * 1000003 + window_cycles * STREAMS + t;
        end else begin
          held[pending_cause[t]][t]++;
        end
      end
      for (int s = 0; s < SLICES; s++) begin
        if (pending_hold[s] >= 0) hold_cycles[pending_hold[s]][s]++;
        if (pending_heads[s] > 0) demand_cycles[s]++;
        if (pending_heads[s] > 1) contended_cycles[s]++;
        if (pending_granted[s]) granted_cycles[s]++;
        if (pending_no_credit[s]) no_credit_cycles[s]++;
      end
      distinct_histogram[pending_distinct]++;
      distinct_sum += pending_distinct;
    end
    window_seen = seen;

    if (was_measuring && !uci_tb.measuring && window_cycles > 0) report();
    was_measuring = uci_tb.measuring;

    // the coming edge
    pending = 1;
    for (int t = 0; t < STREAMS; t++) begin
      pending_moved[t] = uci_tb.llr_valid[t] === 1'b1 && uci_tb.llr_ready[t] === 1'b1;
      pending_cause[t] = head_cause[t];
    end
    pending_distinct = 0;
    for (int s = 0; s < SLICES; s++) begin
      int hold;
      hold = slice_hold(s);
      pending_hold[s] = hold;
      pending_heads[s] = 0;
      for (int t = 0; t < STREAMS; t++)
        if (uci_tb.dut.head_valid[t] && int'(uci_tb.dut.head_slice[t*SLICE_BITS +: SLICE_BITS]) == s) pending_heads[s]++;
      pending_granted[s] = granted[s];
      pending_no_credit[s] = pending_heads[s] > 0 && !available[s];
      if (pending_heads[s] > 0) pending_distinct++;
      if (hold >= 0) begin
        last_hold[s] = hold;
        last_hold_cycle[s] = cycle;
      end
    end

    // why each waiting head stays, which the stream's ready shows a cycle later
    for (int t = 0; t < STREAMS; t++) begin
      int s;
      s = int'(uci_tb.dut.head_slice[t*SLICE_BITS +: SLICE_BITS]);
      if (!uci_tb.dut.head_valid[t] || uci_tb.dut.head_pop[t]) head_cause[t] = OTHER;
      else if (available[s]) head_cause[t] = CONFLICT;
      else if (pending_hold[s] >= 0) head_cause[t] = pending_hold[s];
      else if (last_hold[s] >= 0 && cycle - last_hold_cycle[s] <= HOLD_MEMORY) head_cause[t] = last_hold[s];
      else head_cause[t] = CREDIT_LOOP;
    end

    for (int t = 0; t < STREAMS; t++)
      if (pending_moved[t] && uci_tb.llr_last[t] === 1'b1) slot_users[t].push_back(int'(uci_tb.llr_user[6*t +: 6]));
  end

  // left-justified to a fixed width, since the format has no flag for it
  function automatic string label(string name);
    string text;
    text = {"input trace: ", name};
    while (text.len() < 64) text = {text, " "};
    return text;
  endfunction

  longint values [STREAMS];

  function automatic string row(string name);
    string text;
    longint total;
    total = 0;
    text = label(name);
    for (int i = 0; i < STREAMS; i++) begin
      text = {text, $sformatf(" %6d", values[i])};
      total += values[i];
    end
    return {text, $sformatf(" %7d", total)};
  endfunction

  function automatic string heading(string name);
    string text;
    text = label(name);
    for (int i = 0; i < STREAMS; i++) text = {text, $sformatf(" %6d", i)};
    return {text, $sformatf(" %7s", "total")};
  endfunction

  function automatic void report();
    string text;
    bit agree;

    $display("input trace: test %s, seed %0d, window of %0d cycles, %0d REs, %0.3f REs a cycle",
             uci_tb.test_name, uci_tb.seed, window_cycles, window_res, real'(window_res) / real'(window_cycles));
    $display("input trace: signature %016h", signature);
    for (int t = 0; t < STREAMS; t++) begin
      text = "";
      for (int i = 0; i < slot_users[t].size(); i++) text = {text, $sformatf(" %0d", slot_users[t][i])};
      $display("input trace: stream %0d slot users:%s", t, text);
    end

    $display("%s", heading("stream"));
    foreach (values[t]) values[t] = window_cycles;
    $display("%s", row("window cycles"));
    values = accepted;
    $display("%s", row("accepted"));
    for (int c = 0; c < CAUSES; c++) begin
      foreach (values[t]) values[t] = held[c][t];
      $display("%s", row(cause_name[c]));
    end

    $display("%s", heading("slice"));
    values = demand_cycles;
    $display("%s", row("cycles a head addresses it"));
    values = contended_cycles;
    $display("%s", row("cycles two heads or more address it"));
    values = granted_cycles;
    $display("%s", row("cycles it is granted a word"));
    values = no_credit_cycles;
    $display("%s", row("cycles a head finds no credit"));
    for (int c = WAIT_FIRST; c <= REFILL; c++) begin
      foreach (values[s]) values[s] = hold_cycles[c][s];
      text = {"input held, ", hold_name[c]};
      $display("%s", row(text));
    end

    text = "";
    for (int k = 0; k <= SLICES; k++) text = {text, $sformatf(" %0d", distinct_histogram[k])};
    $display("input trace: cycles by slices addressed, 0 to 8:%s, mean %0.3f", text,
             real'(distinct_sum) / real'(window_cycles));

    // the bench counts the same window, REs and cycles without ready
    agree = window_cycles == uci_tb.measure_cycles && window_res == uci_tb.measure_res;
    for (int t = 0; t < STREAMS; t++) begin
      longint stream_held;
      stream_held = 0;
      for (int c = 0; c < CAUSES; c++) stream_held += held[c][t];
      if (stream_held != longint'(uci_tb.stall_cycles[t]) || stream_held + accepted[t] != window_cycles) agree = 0;
    end
    if (agree)
      $display("input trace: check PASS: the window, its REs and every stream's held cycles equal the bench's counts");
    else
      $display("input trace: check FAIL: the bench counts a window of %0d cycles and %0d REs",
               uci_tb.measure_cycles, uci_tb.measure_res);
  endfunction

endmodule

// bound into the bench's top, so the bench runs unchanged
bind uci_tb uci_input_trace u_input_trace ();
