--- a/rtl/uci_bank_arbiter.sv
+++ b/rtl/uci_bank_arbiter.sv
@@ -1,6 +1,13 @@
 module uci_bank_arbiter
   import uci_pkg::*;
 (
+  input  logic                                 clk,
+  input  logic                                 rst_n,
+
+  // part-2 jobs
+  input  logic                                 job_valid,
+  input  logic                                 job_urgent,
+
   // the two oldest writes and the readout, one-hot by bank
   input  logic [BANKS-1:0]                     first_request,
   input  logic [BANK_ADDR_BITS-1:0]            first_address,
@@ -22,24 +29,66 @@
   output logic [BANKS-1:0][WORD_BITS-1:0]      bank_write_data
 );
 
+  logic             urgent;
+  logic [1:0]       refusals;
+  logic             first_due;
+  logic [BANKS-1:0] read_beats_first;
+  logic [BANKS-1:0] read_beats_second;
+  logic             first_refused;
+  logic [BANKS-1:0] second_free;
   logic [BANKS-1:0] first_wins;
   logic [BANKS-1:0] second_wins;
   logic [BANKS-1:0] write_holds;
   logic [BANKS-1:0] read_wins;
 
+  // urgency of the running job
+  // loaded as the readout loads its own copy, so the arbiter needs no port from the readout
+  always_ff @(posedge clk) begin
+    if (job_valid) begin
+      urgent <= job_urgent;
+    end
+  end
+
+  // consecutive refusals of the oldest write
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      refusals <= '0;
+    end else if (first_refused) begin
+      refusals <= refusals + 2'd1;
+    end else begin
+      refusals <= '0;
+    end
+  end
+
+  // urgent read against write
+  // the read of an urgent job takes its bank from either write, except that the oldest write
+  // wins on its fourth try
+  assign first_due         = refusals == 2'd3;
+  assign read_beats_second = urgent ? read_request : '0;
+  assign read_beats_first  = first_due ? '0 : read_beats_second;
+  assign first_refused     = |(first_request & read_beats_first);
+
   // older write first
-  assign first_wins  = first_request;
-  assign second_wins = second_request & ~first_request;
+  // the second write retires only with the first, so it also waits while the first is refused
+  assign second_free = second_request & ~first_request;
+  assign first_wins  = first_request & ~read_beats_first;
+  assign second_wins = first_refused ? '0 : second_free & ~read_beats_second;
 
   // read against write
-  // every write wins its bank in this revision
+  // on the read's own bank the second write can hold only while no urgent job reads, and then
+  // the first write is never refused, so the read's grant need not wait for first_refused
   assign write_holds = first_wins | second_wins;
-  assign read_wins   = read_request & ~write_holds;
+  assign read_wins   = read_request & ~first_wins & ~(urgent ? '0 : second_free);
 
   assign first_grant  = |first_wins;
   assign second_grant = |second_wins;
   assign read_grant   = |read_wins;
 
+  // bound on the oldest write's wait
+  oldest_write_waits_three: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
+    (first_request != '0 && !first_grant) && $past(first_request != '0 && !first_grant) &&
+    $past(first_request != '0 && !first_grant, 2) |=> (first_request == '0 || first_grant));
+
   // pins, driven in the request cycle
   always_comb begin
     for (int b = 0; b < BANKS; b++) begin
@@ -52,7 +101,7 @@
       end else begin
         bank_address[b] = read_address;
       end
-      bank_write_data[b] = second_wins[b] ? second_data : first_data;
+      bank_write_data[b] = second_free[b] ? second_data : first_data;
     end
   end
 
--- a/rtl/uci_store.sv
+++ b/rtl/uci_store.sv
@@ -193,6 +193,10 @@
   );
 
   uci_bank_arbiter u_bank_arbiter (
+    .clk             (clk),
+    .rst_n           (rst_n),
+    .job_valid       (job_valid),
+    .job_urgent      (job_urgent),
     .first_request   (first_request),
     .first_address   (first_address),
     .first_data      (first_data),
