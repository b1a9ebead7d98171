--- a/tb/uci_tb.sv
+++ b/tb/uci_tb.sv
@@ -189,6 +189,7 @@
   longint last_accepted_cycle[NUM_USERS];
   longint first_csi2_cycle[NUM_USERS];
   longint first_held_cycle[NUM_USERS];
+  longint last_held_cycle[NUM_USERS];
   longint issue_cycle[NUM_USERS];
   longint direct_seen_cycle[NUM_USERS];
   int job_order[SLICES][$];
@@ -306,6 +307,7 @@
       last_accepted_cycle[u] = -1;
       first_csi2_cycle[u] = -1;
       first_held_cycle[u] = -1;
+      last_held_cycle[u] = -1;
       issue_cycle[u] = -1000;
       direct_seen_cycle[u] = -1000;
       seen_held[u] = 0;
@@ -361,6 +363,7 @@
   function automatic void held_seen(int user, bit csi2);
     if (csi2 && first_csi2_cycle[user] < 0) first_csi2_cycle[user] = cycle;
     if (first_held_cycle[user] < 0) first_held_cycle[user] = cycle;
+    last_held_cycle[user] = cycle;
     if (!seen_held[user]) begin
       seen_held[user] = 1;
       job_order[user % SLICES].push_back(user);
@@ -4181,6 +4184,116 @@
     check_counters("merge random");
   endtask
 
+  // a slot with a gap of one or two cycles before some of its REs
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
+  // one job of user 0 (rank entry 1, 200 words) while other users of slice 0 write a slot each
+  // from stream 1 on; the job's result is sent once the first writer has reached symbol index 1
+  task automatic urgent_round(input string what, input bit urgent, input int writers[$],
+                              input int gap_percent, output int span);
+    int reader_ended;
+    int writer_ended[$];
+
+    reader_ended = slots_ended[0];
+    push_slot(0, 0);
+    wait_slot_end(0, reader_ended + 1);
+    wait_drain(3000, {what, ", reader's slot"});
+
+    foreach (writers[i]) begin
+      writer_ended.push_back(slots_ended[writers[i]]);
+      push_gapped_slot(i + 1, writers[i], gap_percent);
+    end
+    if (writers.size() > 0) wait_position(writers[0], writer_ended[0] % 4, 1);
+    first_held_cycle[0] = -1;
+    send_result(0, 1, 0, reader_ended % 4, urgent ? 10 : 4000);
+    foreach (writers[i]) wait_slot_end(writers[i], writer_ended[i] + 1);
+    wait_drain(8000, {what, ", job and writes"});
+    span = int'(last_held_cycle[0] - first_held_cycle[0]) + 1;
+    info($sformatf("%s: the job's words left over %0d cycles", what, span));
+
+    // read the writers' regions back
+    foreach (writers[i]) send_result(writers[i], 0, 0, writer_ended[i] % 4, 4000);
+    wait_results();
+    wait_drain(8000, {what, ", writers' jobs"});
+  endtask
+
+  // an urgent job with a failed CSI part 1 reads user 0's whole region with data ready 30% of
+  // cycles, while user 0's next slot and user 8 write
+  task automatic urgent_read_behind();
+    int reader_ended;
+    int writer_ended;
+    string what;
+    what = "urgent read ahead of its own next slot";
+
+    reader_ended = slots_ended[0];
+    push_slot(0, 0);
+    wait_slot_end(0, reader_ended + 1);
+    wait_drain(3000, {what, ", reader's slot"});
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
+    send_result(0, 1, 0, (reader_ended + 1) % 4, 4000);
+    send_result(8, 0, 0, writer_ended % 4, 4000);
+    wait_results();
+    wait_drain(8000, {what, ", jobs after it"});
+  endtask
+
+  // urgent part-2 reads against writes of the same slice (revision B)
+  // the readout steps to another bank after every read, so an urgent read is never refused in
+  // the slice and its words must leave exactly as fast as with no writes at all
+  task automatic urgent_read_cases();
+    int none[$];
+    int alone;
+    int span[3];
+    watchdog_cycles = cycle + 40000;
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
+
+    urgent_round("urgent read alone", 1, none, 0, alone);
+    urgent_round("urgent read against two writers", 1, '{8, 16}, 0, span[0]);
+    urgent_round("urgent read against one writer with gaps", 1, '{8}, 30, span[1]);
+    urgent_round("plain read against two writers", 0, '{8, 16}, 0, span[2]);
+    urgent_read_behind();
+
+    if (span[0] != alone || span[1] != alone)
+      fail($sformatf("urgent read: words spread over %0d and %0d cycles against writes, %0d alone",
+                     span[0], span[1], alone));
+    if (span[2] <= alone)
+      fail($sformatf("plain read against two writers: words spread over %0d cycles, %0d alone, so no write took a bank from it",
+                     span[2], alone));
+    for (int user = 0; user <= 16; user += 8) check_user(user, "urgent read");
+    check_counters("urgent read");
+  endtask
+
   // test selection
   typedef enum {
     NO_CASE,
@@ -4192,6 +4305,7 @@
     CSI_PLACEHOLDER,
     BANK_CONFLICT,
     MERGE_RANDOM,
+    URGENT_READ,
     BACKPRESSURE,
     SECOND_PASS_DELAY,
     UCI_DENSE,
@@ -4245,7 +4359,7 @@
       "random_users": run_cases('{RANDOM_USERS});
       "wide_symbol": run_cases('{WIDE_SYMBOL});
       "harq_small": run_cases('{HARQ_SMALL, CSI_PLACEHOLDER});
-      "bank_conflict": run_cases('{BANK_CONFLICT, MERGE_RANDOM});
+      "bank_conflict": run_cases('{BANK_CONFLICT, MERGE_RANDOM, URGENT_READ});
       "backpressure": run_cases('{BACKPRESSURE, SECOND_PASS_DELAY});
       "uci_dense": run_cases('{UCI_DENSE, HELD_CSI2_RATE, KEPT_REGION_RATE, RING_FULL_RATE,
                                URGENT_MERGE_RATE});
@@ -4312,6 +4426,12 @@
     running_case = NO_CASE;
   end
 
+  initial begin
+    wait (running_case == URGENT_READ);
+    urgent_read_cases();
+    running_case = NO_CASE;
+  end
+
   initial begin
     wait (running_case == BACKPRESSURE);
     test_backpressure();
