module uci_job_trace;
  import uci_pkg::*;

  int traced_slice;
  longint from_cycle;
  longint to_cycle;
  bit on;

  initial begin
    on = $test$plusargs("job_trace");
    if (!$value$plusargs("job_slice=%d", traced_slice)) traced_slice = 6;
    if (!$value$plusargs("job_from=%d", from_cycle)) from_cycle = 0;
    if (!$value$plusargs("job_to=%d", to_cycle)) to_cycle = 1 << 40;
  end

  logic [NUM_USERS-1:0]      last_held;
  logic [NUM_USERS-1:0]      last_complete;
  logic [NUM_USERS-1:0][1:0] last_slot;

  // Signals are sampled at the falling edge and printed with the number of the bench's next
  // edge, so a transfer shown here moves at the edge that the bench gives the same number.
  always @(negedge uci_tb.clk) begin
    longint moved_at;
    moved_at = uci_tb.cycle + 1;
    if (on && moved_at >= from_cycle && moved_at <= to_cycle) begin
      // scheduler table
      if (uci_tb.dut.u_scheduler.result_valid)
        $display("[%0d] probe sched result user %0d slot %0d rank %0d fail %0b slack %0d: insert %0b duplicate %0b dropped %0b (held %0b slot %0d)",
                 moved_at, uci_tb.dut.u_scheduler.result_user, uci_tb.dut.u_scheduler.result_slot,
                 uci_tb.dut.u_scheduler.result_rank, uci_tb.dut.u_scheduler.result_fail,
                 uci_tb.dut.u_scheduler.result_slack, uci_tb.dut.u_scheduler.insert,
                 uci_tb.dut.u_scheduler.duplicate, uci_tb.dut.u_scheduler.dropped,
                 uci_tb.dut.u_scheduler.region_held[uci_tb.dut.u_scheduler.result_user],
                 uci_tb.dut.u_scheduler.region_slot[uci_tb.dut.u_scheduler.result_user]);
      for (int u = traced_slice; u < NUM_USERS; u += SLICES) begin
        if (uci_tb.dut.u_scheduler.issue_hit[u])
          $display("[%0d] probe sched issue user %0d key %05h field %b time %0d", moved_at, u,
                   uci_tb.dut.u_scheduler.key[u], uci_tb.dut.u_scheduler.entry_field[u],
                   uci_tb.dut.u_scheduler.timebase);
        if (uci_tb.dut.u_scheduler.stale_hit[u]) $display("[%0d] probe sched stale user %0d", moved_at, u);
      end

      // the slice's entries whenever a job is issued to it or its job_done arrives
      if (uci_tb.dut.u_scheduler.start[traced_slice] || uci_tb.dut.u_scheduler.done[traced_slice]) begin
        string text;
        text = "";
        for (int u = traced_slice; u < NUM_USERS; u += SLICES)
          text = {text, $sformatf(" | user %0d present %0b eligible %0b key %05h slot %0d held %0b complete %0b rslot %0d",
                                  u, uci_tb.dut.u_scheduler.present[u], uci_tb.dut.u_scheduler.eligible[u],
                                  uci_tb.dut.u_scheduler.key[u], uci_tb.dut.u_scheduler.entry_field[u][2:1],
                                  uci_tb.dut.u_scheduler.region_held[u], uci_tb.dut.u_scheduler.region_complete[u],
                                  uci_tb.dut.u_scheduler.region_slot[u])};
        $display("[%0d] probe sched slice %0d start %0b done %0b busy %0b%s", moved_at, traced_slice,
                 uci_tb.dut.u_scheduler.start[traced_slice], uci_tb.dut.u_scheduler.done[traced_slice],
                 uci_tb.dut.u_scheduler.busy[traced_slice], text);
      end
    end
  end

  for (genvar s = 0; s < SLICES; s++) begin : slice
    always @(negedge uci_tb.clk) begin
      longint moved_at;
      moved_at = uci_tb.cycle + 1;
      if (on && s == traced_slice && moved_at >= from_cycle && moved_at <= to_cycle) begin
        // job bus and readout
        if (uci_tb.dut.slice[s].u_slice.job_valid)
          $display("[%0d] probe slice %0d job_valid local %0d rank %0d slot %0d urgent %0b fail %0b", moved_at, s,
                   uci_tb.dut.slice[s].u_slice.job_user, uci_tb.dut.slice[s].u_slice.job_rank,
                   uci_tb.dut.slice[s].u_slice.job_slot, uci_tb.dut.slice[s].u_slice.job_urgent,
                   uci_tb.dut.slice[s].u_slice.job_fail);
        if (uci_tb.dut.slice[s].u_slice.u_store.u_readout.job_new)
          $display("[%0d] probe slice %0d job register owner %0d accept %0b (complete %0b held slot %0d count %0d)", moved_at, s,
                   uci_tb.dut.slice[s].u_slice.u_store.u_readout.owner,
                   uci_tb.dut.slice[s].u_slice.u_store.u_readout.accept,
                   uci_tb.dut.slice[s].u_slice.u_store.u_readout.owner_complete,
                   uci_tb.dut.slice[s].u_slice.u_store.u_readout.owner_slot,
                   uci_tb.dut.slice[s].u_slice.u_store.u_readout.owner_count);
        if (uci_tb.dut.slice[s].u_slice.u_store.u_readout.merge_now)
          $display("[%0d] probe slice %0d passes merged", moved_at, s);
        if (uci_tb.dut.slice[s].u_slice.u_store.u_readout.pass_end)
          $display("[%0d] probe slice %0d pass end, first pass %0b", moved_at, s,
                   uci_tb.dut.slice[s].u_slice.u_store.u_readout.first_pass);
        if (uci_tb.dut.slice[s].u_slice.job_done)
          $display("[%0d] probe slice %0d job_done, read buffer used %b", moved_at, s,
                   uci_tb.dut.slice[s].u_slice.u_store.u_readout.u_buffer.used);

        // held words and the slice's outputs
        if (uci_tb.dut.slice[s].u_slice.ro_valid)
          $display("[%0d] probe slice %0d held word %s read buffer: local %0d csi2 %0b symbol %0d ordinal %0d end %0b", moved_at, s,
                   uci_tb.dut.slice[s].u_slice.ro_ready ? "leaves" : "waits in",
                   uci_tb.dut.slice[s].u_slice.ro_user, uci_tb.dut.slice[s].u_slice.ro_csi2,
                   uci_tb.dut.slice[s].u_slice.ro_symbol, uci_tb.dut.slice[s].u_slice.ro_ordinal,
                   uci_tb.dut.slice[s].u_slice.ro_end);
        if (uci_tb.dut.slice[s].u_slice.uci_valid && uci_tb.dut.slice[s].u_slice.uci_ready)
          $display("[%0d] probe slice %0d uci word leaves slice, tag %07h", moved_at, s, uci_tb.dut.slice[s].u_slice.uci_tag);
        if (uci_tb.dut.slice[s].u_slice.dat_valid && uci_tb.dut.slice[s].u_slice.dat_ready &&
            uci_tb.dut.slice[s].u_slice.dat_tag[22])
          $display("[%0d] probe slice %0d held data word leaves slice, tag %06h", moved_at, s, uci_tb.dut.slice[s].u_slice.dat_tag);

        // region status of each local user
        for (int u = 0; u < USERS_PER_SLICE; u++) begin
          int user;
          user = u * SLICES + s;
          if (uci_tb.dut.slice[s].u_slice.job_held[u] !== last_held[user] ||
              uci_tb.dut.slice[s].u_slice.job_complete[u] !== last_complete[user] ||
              uci_tb.dut.slice[s].u_slice.job_slot_held[2*u +: 2] !== last_slot[user])
            $display("[%0d] probe slice %0d user %0d held %0b complete %0b slot %0d reading %0b count %0d", moved_at, s, user,
                     uci_tb.dut.slice[s].u_slice.job_held[u], uci_tb.dut.slice[s].u_slice.job_complete[u],
                     uci_tb.dut.slice[s].u_slice.job_slot_held[2*u +: 2],
                     uci_tb.dut.slice[s].u_slice.u_store.reading[u],
                     uci_tb.dut.slice[s].u_slice.u_store.held_count[INDEX_BITS*u +: INDEX_BITS]);
          last_held[user] = uci_tb.dut.slice[s].u_slice.job_held[u];
          last_complete[user] = uci_tb.dut.slice[s].u_slice.job_complete[u];
          last_slot[user] = uci_tb.dut.slice[s].u_slice.job_slot_held[2*u +: 2];
        end
      end
    end
  end

  // held words of the traced slice at the pins
  always @(negedge uci_tb.clk) begin
    longint moved_at;
    moved_at = uci_tb.cycle + 1;
    if (on && moved_at >= from_cycle && moved_at <= to_cycle) begin
      for (int t = 0; t < 2; t++)
        if (uci_tb.uci_valid[t] && uci_tb.uci_ready[t] && int'(uci_tb.uci_tag[28*t +: 3]) == traced_slice &&
            uci_tb.uci_tag[28*t + 6 +: 2] == KIND_CSI2)
          $display("[%0d] probe pins uci stream %0d CSI part-2 word, tag %07h", moved_at, t, uci_tb.uci_tag[28*t +: 28]);
      if (uci_tb.dat_valid[traced_slice] && uci_tb.dat_ready[traced_slice] && uci_tb.dat_tag[24*traced_slice + 22])
        $display("[%0d] probe pins data stream %0d held word, tag %06h", moved_at, traced_slice,
                 uci_tb.dat_tag[24*traced_slice +: 24]);
    end
  end
endmodule

bind uci_tb uci_job_trace u_job_trace ();
