--- a/tb/uci_tb.sv
+++ b/tb/uci_tb.sv
@@ -196,6 +196,184 @@
     $display("[%0d] %s", cycle, message);
   endfunction
 
+  // bank arbiter of every slice against the rule of revision B
+  int arbiter_failures[SLICES];
+  int arbiter_urgent_first[SLICES];
+  int arbiter_urgent_second[SLICES];
+  int arbiter_urgent_in_a_row[SLICES];
+  int arbiter_held_behind[SLICES];
+  int arbiter_plain[SLICES];
+  int arbiter_longest[SLICES];
+  int arbiter_failures_counted = 0;
+
+  for (genvar s = 0; s < SLICES; s++) begin : arbiter_check
+    uci_arbiter_check #(.SLICE(s)) check (
+      .clk             (clk),
+      .rst_n           (dut.slice[s].u_slice.u_store.rst_n),
+      .job_valid       (dut.slice[s].u_slice.job_valid),
+      .job_urgent      (dut.slice[s].u_slice.job_urgent),
+      .first_request   (dut.slice[s].u_slice.u_store.first_request),
+      .first_address   (dut.slice[s].u_slice.u_store.first_address),
+      .first_data      (dut.slice[s].u_slice.u_store.first_data),
+      .second_request  (dut.slice[s].u_slice.u_store.second_request),
+      .second_address  (dut.slice[s].u_slice.u_store.second_address),
+      .second_data     (dut.slice[s].u_slice.u_store.second_data),
+      .read_request    (dut.slice[s].u_slice.u_store.read_request),
+      .read_address    (dut.slice[s].u_slice.u_store.read_address),
+      .first_grant     (dut.slice[s].u_slice.u_store.first_grant),
+      .second_grant    (dut.slice[s].u_slice.u_store.second_grant),
+      .read_grant      (dut.slice[s].u_slice.u_store.read_grant),
+      .bank_enable     (dut.slice[s].u_slice.u_store.bank_enable),
+      .bank_write      (dut.slice[s].u_slice.u_store.bank_write),
+      .bank_address    (dut.slice[s].u_slice.u_store.bank_address),
+      .bank_write_data (dut.slice[s].u_slice.u_store.bank_write_data),
+      .failures        (arbiter_failures[s]),
+      .urgent_first    (arbiter_urgent_first[s]),
+      .urgent_second   (arbiter_urgent_second[s]),
+      .urgent_in_a_row (arbiter_urgent_in_a_row[s]),
+      .held_behind     (arbiter_held_behind[s]),
+      .plain_meetings  (arbiter_plain[s]),
+      .longest_refusal (arbiter_longest[s])
+    );
+  end
+
+  always @(posedge clk) begin
+    int total;
+    total = 0;
+    foreach (arbiter_failures[s]) total += arbiter_failures[s];
+    if (total > arbiter_failures_counted) begin
+      errors += total - arbiter_failures_counted;
+      arbiter_failures_counted = total;
+    end
+  end
+
+  // a slot with a gap of one or two cycles before some of its REs; with one writer on the slice
+  // the gaps move its writes against a readout that reads one word a cycle
+  task automatic push_gapped_slot(int stream, int user, int percent);
+    re_t slot[$];
+    queued_slots[user]++;
+    slot = slot_res(model.users[user].next_cfg, user, rng);
+    foreach (slot[i]) begin
+      slot[i].gap = rng.chance(percent) ? rng.range(1, 2) : 0;
+      stream_queue[stream].push_back(slot[i]);
+    end
+  endtask
+
+  // user 0 of slice 0 is read while other users of the same slice write every RE of a slot into
+  // the banks, and the writers' regions are then read back, which checks the writes that waited
+  task automatic urgent_read_round(bit urgent, int writers[$], int gap_percent);
+    int reader_ended;
+    int writer_ended[$];
+    int first;
+    int second;
+    int in_a_row;
+    int behind;
+    int plain;
+    string what;
+    what = $sformatf("%s read against %0d writers", urgent ? "urgent" : "plain", writers.size());
+
+    reader_ended = slots_ended[0];
+    push_slot(0, 0);
+    wait_slot_end(0, reader_ended + 1);
+    wait_drain(3000, {what, ", reader's slot"});
+    first = arbiter_urgent_first[0];
+    second = arbiter_urgent_second[0];
+    in_a_row = arbiter_urgent_in_a_row[0];
+    behind = arbiter_held_behind[0];
+    plain = arbiter_plain[0];
+
+    foreach (writers[i]) begin
+      writer_ended.push_back(slots_ended[writers[i]]);
+      push_gapped_slot(i + 1, writers[i], gap_percent);
+    end
+    wait_position(writers[0], writer_ended[0] % 4, 1);
+    send_result(0, 1, 0, reader_ended % 4, urgent ? 10 : 4000);
+    foreach (writers[i]) wait_slot_end(writers[i], writer_ended[i] + 1);
+    wait_drain(8000, {what, ", writes"});
+
+    first = arbiter_urgent_first[0] - first;
+    second = arbiter_urgent_second[0] - second;
+    in_a_row = arbiter_urgent_in_a_row[0] - in_a_row;
+    behind = arbiter_held_behind[0] - behind;
+    plain = arbiter_plain[0] - plain;
+    info($sformatf("%s: read met the oldest write %0d times and the second %0d times while urgent, %0d times in consecutive cycles, %0d times with the second write held behind the oldest, %0d times not urgent; longest refusal of the oldest write so far %0d cycles",
+                   what, first, second, in_a_row, behind, plain, arbiter_longest[0]));
+    if (urgent && (first == 0 || second == 0 || in_a_row == 0))
+      fail($sformatf("%s: the urgent read did not meet both writes, in consecutive cycles too", what));
+    if (urgent && plain != 0) fail($sformatf("%s: %0d meetings counted as not urgent", what, plain));
+    if (!urgent && plain == 0) fail($sformatf("%s: the read never met a write", what));
+    if (!urgent && first + second != 0) fail($sformatf("%s: %0d meetings counted as urgent", what, first + second));
+
+    foreach (writers[i]) send_result(writers[i], 0, 0, writer_ended[i] % 4, 4000);
+    wait_results();
+    wait_drain(8000, {what, ", writers' jobs"});
+  endtask
+
+  // an urgent job with a failed CSI part 1 reads all of user 0's region in its second pass, with
+  // data ready in 30% of cycles, while user 0's next slot and user 8 write, so the next slot's
+  // candidates wait for the readout at the head of the write queue between the meetings
+  task automatic urgent_read_behind();
+    int reader_ended;
+    int writer_ended;
+    int meetings;
+    int behind;
+    string what;
+    what = "urgent read ahead of its own next slot";
+
+    reader_ended = slots_ended[0];
+    push_slot(0, 0);
+    wait_slot_end(0, reader_ended + 1);
+    wait_drain(3000, {what, ", reader's slot"});
+    meetings = arbiter_urgent_first[0] + arbiter_urgent_second[0];
+    behind = arbiter_held_behind[0];
+
+    ready_percent_data = 30;
+    first_held_cycle[0] = -1;
+    send_result(0, 0, 1, reader_ended % 4, 10);
+    while (first_held_cycle[0] < 0) @(posedge clk);
+    writer_ended = slots_ended[8];
+    push_slot(0, 0);
+    push_slot(1, 8);
+    wait_slot_end(0, reader_ended + 2);
+    wait_slot_end(8, writer_ended + 1);
+    wait_drain(20000, {what, ", writes"});
+    ready_percent_data = 100;
+
+    meetings = arbiter_urgent_first[0] + arbiter_urgent_second[0] - meetings;
+    behind = arbiter_held_behind[0] - behind;
+    info($sformatf("%s: read met a write %0d times, %0d times with the second write held behind the oldest; longest refusal of the oldest write so far %0d cycles",
+                   what, meetings, behind, arbiter_longest[0]));
+    if (meetings == 0) fail($sformatf("%s: the read never met a write", what));
+
+    send_result(0, 1, 0, (reader_ended + 1) % 4, 4000);
+    send_result(8, 0, 0, writer_ended % 4, 4000);
+    wait_results();
+    wait_drain(8000, {what, ", jobs after it"});
+  endtask
+
+  task automatic test_urgent_read();
+    watchdog_cycles = 60000;
+    begin
+      user_config cfg;
+      cfg = base_config(0, 2, 4, 0, 5, 14'h0);
+      cfg.set_csi2(32'h1000, 400, 4'b0011, 200, 100, 0, 0);
+      configure(0, cfg);
+      for (int user = 8; user <= 16; user += 8) begin
+        cfg = base_config(user, 4, 4, 0, 5, 14'h0);
+        cfg.set_csi2(32'h1000, 400, 4'b0001, 288, 0, 0, 0);
+        configure(user, cfg);
+      end
+    end
+    set_threshold(30);
+    enable();
+    urgent_read_round(1, '{8, 16}, 0);
+    urgent_read_round(1, '{8}, 30);
+    urgent_read_round(0, '{8, 16}, 0);
+    urgent_read_behind();
+    for (int user = 0; user <= 16; user += 8) check_user(user, "urgent read");
+    check_counters("urgent read");
+  endtask
+
   // default drive
   initial begin
     errors = 0;
@@ -2292,6 +2470,7 @@
         restart("sizer_race");
         sizer_race_cases();
       end
+      "urgent_read": test_urgent_read();
       default: fail($sformatf("no test named %s", test_name));
     endcase
     finish();
--- /dev/null
+++ b/tb/uci_arbiter_check.sv
@@ -0,0 +1,156 @@
+`timescale 1ns/1ps
+
+module uci_arbiter_check
+  import uci_pkg::*;
+#(
+  parameter int SLICE = 0
+)
+(
+  input  logic                                 clk,
+  input  logic                                 rst_n,
+
+  input  logic                                 job_valid,
+  input  logic                                 job_urgent,
+
+  input  logic [BANKS-1:0]                     first_request,
+  input  logic [BANK_ADDR_BITS-1:0]            first_address,
+  input  logic [WORD_BITS-1:0]                 first_data,
+  input  logic [BANKS-1:0]                     second_request,
+  input  logic [BANK_ADDR_BITS-1:0]            second_address,
+  input  logic [WORD_BITS-1:0]                 second_data,
+  input  logic [BANKS-1:0]                     read_request,
+  input  logic [BANK_ADDR_BITS-1:0]            read_address,
+  input  logic                                 first_grant,
+  input  logic                                 second_grant,
+  input  logic                                 read_grant,
+  input  logic [BANKS-1:0]                     bank_enable,
+  input  logic [BANKS-1:0]                     bank_write,
+  input  logic [BANKS-1:0][BANK_ADDR_BITS-1:0] bank_address,
+  input  logic [BANKS-1:0][WORD_BITS-1:0]      bank_write_data,
+
+  output int                                   failures,
+  output int                                   urgent_first,
+  output int                                   urgent_second,
+  output int                                   urgent_in_a_row,
+  output int                                   held_behind,
+  output int                                   plain_meetings,
+  output int                                   longest_refusal
+);
+
+  // the oldest write may be refused three cycles in a row and no more
+  localparam int REFUSAL_LIMIT = 3;
+
+  longint cycle;
+  bit urgent;
+  int refusals;
+  int streak;
+  int bound_messages;
+  bit met_before;
+
+  initial begin
+    cycle = 0;
+    urgent = 0;
+    refusals = 0;
+    streak = 0;
+    bound_messages = 0;
+    met_before = 0;
+    failures = 0;
+    urgent_first = 0;
+    urgent_second = 0;
+    urgent_in_a_row = 0;
+    held_behind = 0;
+    plain_meetings = 0;
+    longest_refusal = 0;
+  end
+
+  function automatic void fail(string message);
+    failures++;
+    if (failures <= 20) $display("ERROR at cycle %0d: slice %0d bank arbiter: %s", cycle, SLICE, message);
+  endfunction
+
+  always @(posedge clk) begin
+    bit read_on;
+    bit beats;
+    bit first_loses;
+    bit want_first;
+    bit want_second;
+    bit want_read;
+    bit meets;
+
+    cycle++;
+    if (rst_n !== 1'b1) begin
+      refusals = 0;
+      streak = 0;
+      met_before = 0;
+    end else if ($isunknown({first_request, second_request, read_request})) begin
+      fail("unknown request");
+    end else begin
+      // expected grants
+      read_on = read_request != '0;
+      beats = urgent && read_on;
+      first_loses = first_request != '0 && beats && (first_request & read_request) != '0 &&
+                    refusals < REFUSAL_LIMIT;
+      want_first = first_request != '0 && !first_loses;
+      want_second = second_request != '0 && (second_request & first_request) == '0 && !first_loses &&
+                    !(beats && (second_request & read_request) != '0);
+      want_read = read_on && !(want_first && (first_request & read_request) != '0) &&
+                  !(want_second && (second_request & read_request) != '0);
+
+      if (first_grant !== want_first || second_grant !== want_second || read_grant !== want_read)
+        fail($sformatf("grants first %b second %b read %b, expected %b %b %b (requests %b %b %b, urgent %0b, %0d refusals before)",
+                       first_grant, second_grant, read_grant, want_first, want_second, want_read,
+                       first_request, second_request, read_request, urgent, refusals));
+
+      // macro pins of the winners
+      for (int b = 0; b < BANKS; b++) begin
+        bit writes_first;
+        bit writes_second;
+        bit reads;
+        writes_first = want_first && first_request[b];
+        writes_second = want_second && second_request[b];
+        reads = want_read && read_request[b];
+        if (bank_enable[b] !== (writes_first || writes_second || reads) ||
+            bank_write[b] !== (writes_first || writes_second))
+          fail($sformatf("bank %0d enable %b write %b, expected %b %b", b, bank_enable[b], bank_write[b],
+                         writes_first || writes_second || reads, writes_first || writes_second));
+        else if (writes_first && (bank_address[b] !== first_address || bank_write_data[b] !== first_data))
+          fail($sformatf("bank %0d does not take the oldest write's address and data", b));
+        else if (writes_second && (bank_address[b] !== second_address || bank_write_data[b] !== second_data))
+          fail($sformatf("bank %0d does not take the second write's address and data", b));
+        else if (reads && bank_address[b] !== read_address)
+          fail($sformatf("bank %0d does not take the read address", b));
+      end
+
+      // the bound, from the grants that the design gave
+      if (first_request != '0 && first_grant !== 1'b1) streak++;
+      else streak = 0;
+      if (streak > longest_refusal) begin
+        longest_refusal = streak;
+        $display("[%0d] slice %0d: longest run of refusals of the oldest write now %0d cycles", cycle, SLICE, streak);
+      end
+      if (streak == REFUSAL_LIMIT + 1) begin
+        failures++;
+        bound_messages++;
+        if (bound_messages <= 5)
+          $display("ERROR at cycle %0d: slice %0d bank arbiter: oldest write refused %0d cycles in a row", cycle, SLICE, streak);
+      end
+
+      if (first_loses) refusals++;
+      else refusals = 0;
+
+      // meetings of the read and a write on one bank
+      meets = read_on && ((first_request | second_request) & read_request) != '0;
+      if (beats && (first_request & read_request) != '0) urgent_first++;
+      if (beats && (second_request & read_request) != '0) urgent_second++;
+      if (beats && meets && met_before) urgent_in_a_row++;
+      if (first_loses && second_request != '0 && (second_request & (first_request | read_request)) == '0)
+        held_behind++;
+      if (!urgent && meets) plain_meetings++;
+      met_before = beats && meets;
+    end
+
+    // loaded with the job register, so it applies from the next cycle
+    if (job_valid === 1'b1) urgent = job_urgent === 1'b1;
+  end
+
+endmodule
--- /dev/null
+++ b/tb/uci_arbiter_tb.sv
@@ -0,0 +1,244 @@
+`timescale 1ns/1ps
+
+module uci_arbiter_tb;
+
+  import uci_pkg::*;
+
+  typedef enum {READ_WALKS, READ_STAYS, READ_JUMPS} read_mode_t;
+
+  typedef struct {
+    int                        bank;
+    logic [BANK_ADDR_BITS-1:0] address;
+    logic [WORD_BITS-1:0]      data;
+  } write_t;
+
+  logic                                 clk;
+  logic                                 rst_n;
+  logic                                 job_valid;
+  logic                                 job_urgent;
+  logic [BANKS-1:0]                     first_request;
+  logic [BANK_ADDR_BITS-1:0]            first_address;
+  logic [WORD_BITS-1:0]                 first_data;
+  logic [BANKS-1:0]                     second_request;
+  logic [BANK_ADDR_BITS-1:0]            second_address;
+  logic [WORD_BITS-1:0]                 second_data;
+  logic [BANKS-1:0]                     read_request;
+  logic [BANK_ADDR_BITS-1:0]            read_address;
+  logic                                 first_grant;
+  logic                                 second_grant;
+  logic                                 read_grant;
+  logic [BANKS-1:0]                     bank_enable;
+  logic [BANKS-1:0]                     bank_write;
+  logic [BANKS-1:0][BANK_ADDR_BITS-1:0] bank_address;
+  logic [BANKS-1:0][WORD_BITS-1:0]      bank_write_data;
+
+  int failures;
+  int urgent_first;
+  int urgent_second;
+  int urgent_in_a_row;
+  int held_behind;
+  int plain_meetings;
+  int longest_refusal;
+
+  uci_bank_arbiter dut (
+    .clk             (clk),
+    .rst_n           (rst_n),
+    .job_valid       (job_valid),
+    .job_urgent      (job_urgent),
+    .first_request   (first_request),
+    .first_address   (first_address),
+    .first_data      (first_data),
+    .second_request  (second_request),
+    .second_address  (second_address),
+    .second_data     (second_data),
+    .read_request    (read_request),
+    .read_address    (read_address),
+    .first_grant     (first_grant),
+    .second_grant    (second_grant),
+    .read_grant      (read_grant),
+    .bank_enable     (bank_enable),
+    .bank_write      (bank_write),
+    .bank_address    (bank_address),
+    .bank_write_data (bank_write_data)
+  );
+
+  uci_arbiter_check check (
+    .clk             (clk),
+    .rst_n           (rst_n),
+    .job_valid       (job_valid),
+    .job_urgent      (job_urgent),
+    .first_request   (first_request),
+    .first_address   (first_address),
+    .first_data      (first_data),
+    .second_request  (second_request),
+    .second_address  (second_address),
+    .second_data     (second_data),
+    .read_request    (read_request),
+    .read_address    (read_address),
+    .first_grant     (first_grant),
+    .second_grant    (second_grant),
+    .read_grant      (read_grant),
+    .bank_enable     (bank_enable),
+    .bank_write      (bank_write),
+    .bank_address    (bank_address),
+    .bank_write_data (bank_write_data),
+    .failures        (failures),
+    .urgent_first    (urgent_first),
+    .urgent_second   (urgent_second),
+    .urgent_in_a_row (urgent_in_a_row),
+    .held_behind     (held_behind),
+    .plain_meetings  (plain_meetings),
+    .longest_refusal (longest_refusal)
+  );
+
+  // stimulus state
+  write_t     queue[$];
+  bit         reading;
+  int         read_bank;
+  read_mode_t read_mode;
+  int         write_percent;
+  int         same_bank_percent;
+  int         errors;
+  int         seed;
+
+  initial begin
+    clk = 1'b0;
+    forever #0.588 clk = ~clk;
+  end
+
+  function automatic void fail(string message);
+    errors++;
+    if (errors <= 20) $display("ERROR at cycle %0d: %s", check.cycle, message);
+  endfunction
+
+  function automatic write_t new_write(int bank);
+    write_t write;
+    write.bank = bank;
+    write.address = BANK_ADDR_BITS'($urandom);
+    write.data = {$urandom, $urandom};
+    return write;
+  endfunction
+
+  // requests are driven after the falling edge, as the write queue and readout drive them
+  // from their registers
+  always @(negedge clk) begin
+    first_request = '0;
+    second_request = '0;
+    read_request = '0;
+    first_address = '0;
+    first_data = '0;
+    second_address = '0;
+    second_data = '0;
+    if (queue.size() > 0) begin
+      first_request[queue[0].bank] = 1'b1;
+      first_address = queue[0].address;
+      first_data = queue[0].data;
+    end
+    if (queue.size() > 1) begin
+      second_request[queue[1].bank] = 1'b1;
+      second_address = queue[1].address;
+      second_data = queue[1].data;
+    end
+    if (reading) read_request[read_bank] = 1'b1;
+    read_address = BANK_ADDR_BITS'(read_bank * 3);
+  end
+
+  // the second write retires only with the oldest, as in the write queue
+  always @(posedge clk) begin
+    if (rst_n === 1'b1) begin
+      if (first_grant === 1'b1 && queue.size() > 0) begin
+        if (second_grant === 1'b1 && queue.size() > 1) void'(queue.pop_front());
+        void'(queue.pop_front());
+      end
+      if (reading && read_grant === 1'b1) begin
+        case (read_mode)
+          READ_WALKS: read_bank = (read_bank + 1) % BANKS;
+          READ_JUMPS: read_bank = $urandom_range(BANKS - 1);
+          default: ;
+        endcase
+      end
+      while (queue.size() < 4 && $urandom_range(99) < write_percent)
+        queue.push_back(new_write($urandom_range(99) < same_bank_percent ? read_bank : $urandom_range(BANKS - 1)));
+    end
+  end
+
+  task automatic start_job(bit urgent);
+    @(negedge clk);
+    job_valid = 1'b1;
+    job_urgent = urgent;
+    @(negedge clk);
+    job_valid = 1'b0;
+    job_urgent = 1'b0;
+  endtask
+
+  task automatic run(int cycles, read_mode_t mode, int writes, int same_bank);
+    read_mode = mode;
+    write_percent = writes;
+    same_bank_percent = same_bank;
+    repeat (cycles) @(posedge clk);
+  endtask
+
+  // a read that keeps one bank against a full queue of writes to that bank, which the readout's
+  // walk never does, so only here does the oldest write meet the refusal limit
+  task automatic held_read(bit urgent, int bank);
+    int streak_before;
+    int meetings_before;
+    reading = 0;
+    queue.delete();
+    start_job(urgent);
+    read_bank = bank;
+    reading = 1;
+    streak_before = longest_refusal;
+    meetings_before = plain_meetings;
+    run(64, READ_STAYS, 100, 100);
+    if (urgent && longest_refusal != 3)
+      fail($sformatf("held urgent read: longest run of refusals of the oldest write %0d cycles, expected exactly 3", longest_refusal));
+    if (!urgent && (longest_refusal != streak_before || plain_meetings - meetings_before < 60))
+      fail("held read that is not urgent: a write was refused, or the read met no write");
+  endtask
+
+  initial begin
+    if (!$value$plusargs("seed=%d", seed)) seed = 1;
+    void'($urandom(seed));
+    errors = 0;
+    reading = 0;
+    read_bank = 0;
+    read_mode = READ_WALKS;
+    write_percent = 0;
+    same_bank_percent = 0;
+    job_valid = 1'b0;
+    job_urgent = 1'b0;
+    rst_n = 1'b0;
+    repeat (4) @(posedge clk);
+    @(negedge clk);
+    rst_n = 1'b1;
+
+    held_read(0, 5);
+    held_read(1, 3);
+
+    // random traffic, with a reset in mid-run to clear the refusal counter
+    for (int round = 0; round < 300; round++) begin
+      read_mode_t mode;
+      mode = read_mode_t'($urandom_range(2));
+      if ($urandom_range(3) == 0) start_job($urandom_range(1));
+      reading = $urandom_range(9) != 0;
+      run($urandom_range(20, 80), mode, $urandom_range(30, 100), $urandom_range(0, 80));
+      if (round == 150) begin
+        @(negedge clk);
+        rst_n = 1'b0;
+        queue.delete();
+        @(negedge clk);
+        rst_n = 1'b1;
+      end
+    end
+
+    $display("[%0d] oldest write met an urgent read %0d times, the second write %0d times, %0d times in consecutive cycles, %0d times with the second held behind the oldest; reads not urgent met a write %0d times; longest refusal %0d cycles",
+             check.cycle, urgent_first, urgent_second, urgent_in_a_row, held_behind, plain_meetings, longest_refusal);
+    if (urgent_first < 100 || urgent_second < 100 || urgent_in_a_row < 100 || held_behind < 100 || plain_meetings < 100)
+      fail("random traffic: fewer than 100 meetings of some kind");
+    if (errors + failures == 0) $display("BENCH PASS");
+    else $display("BENCH FAIL");
+    $finish;
+  end
+
+endmodule
