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
@@ -23,7 +30,17 @@
   output logic [BANKS-1:0][WORD_BITS-1:0]      bank_write_data
 );
 
+  logic             urgent;
+  logic [1:0]       refusals;
+  logic             first_due;
+  logic             read_over_second;
+  logic             read_over_first;
+  logic             first_meets_read;
+  logic             second_meets_read;
+  logic             first_refused;
+  logic             second_refused;
   logic [BANKS-1:0] read_request;
+  logic [BANKS-1:0] second_free;
   logic [BANKS-1:0] first_wins;
   logic [BANKS-1:0] second_wins;
   logic [BANKS-1:0] write_holds;
@@ -35,20 +52,60 @@
 
   assign read_request = read_valid ? read_bank : '0;
 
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
+  // The read of an urgent job takes its bank from either write, except that the oldest write
+  // wins on its fourth try. The requests are one-hot, so each meeting comes from the registered
+  // banks alone and the read's valid, which the readout decides late, joins it last.
+  assign first_due         = refusals == 2'd3;
+  assign read_over_second  = urgent;
+  assign read_over_first   = read_over_second && !first_due;
+  assign second_free       = second_request & ~first_request;
+  assign first_meets_read  = |(first_request & read_bank);
+  assign second_meets_read = |(second_free & read_bank);
+  assign first_refused     = read_over_first && read_valid && first_meets_read;
+  assign second_refused    = first_refused || (read_over_second && read_valid && second_meets_read);
+
   // older write first
-  assign first_wins  = first_request;
-  assign second_wins = second_request & ~first_request;
+  // the second write retires only with the first, so it also waits while the first is refused
+  assign first_wins  = first_refused ? '0 : first_request;
+  assign second_wins = second_refused ? '0 : second_free;
 
   // read against write
-  // every write wins its bank in this revision
+  // The read's term leaves out the read's own valid and first_refused, the OR over all banks.
+  // On the read's own bank the second write can hold only while no urgent job reads, and then
+  // the first write is never refused.
   assign write_holds = first_wins | second_wins;
-  assign read_free   = ~write_holds;
+  assign read_free   = ~(read_over_first ? '0 : first_request) & ~(read_over_second ? '0 : second_free);
   assign read_wins   = read_request & read_free;
 
   assign first_grant  = |first_wins;
   assign second_grant = |second_wins;
   assign read_grant   = |read_wins;
 
+  // bound on the oldest write's wait
+  oldest_write_waits_three: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
+    (first_request != '0 && !first_grant) && $past(first_request != '0 && !first_grant) &&
+    $past(first_request != '0 && !first_grant, 2) |=> (first_request == '0 || first_grant));
+
   // pins, driven in the request cycle
   // The address takes the read's term first, so that a change of who wins a bank changes only
   // that term. A bank that no one enables takes the second write's address.
@@ -63,7 +120,7 @@
       end else begin
         bank_address[b] = second_address;
       end
-      bank_write_data[b] = second_wins[b] ? second_data : first_data;
+      bank_write_data[b] = second_free[b] ? second_data : first_data;
     end
   end
 
--- a/rtl/uci_store.sv
+++ b/rtl/uci_store.sv
@@ -243,6 +243,10 @@
   );
 
   uci_bank_arbiter u_bank_arbiter (
+    .clk             (clk),
+    .rst_n           (rst_n),
+    .job_valid       (job_valid),
+    .job_urgent      (job_urgent),
     .first_request   (first_request),
     .first_address   (first_address),
     .first_data      (first_data),
