module uci_scheduler
  import uci_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       rst_n,
  // resets of the stages beside each slice, released in the same cycle as rst_n
  input  logic [SLICES-1:0]                          slice_rst_n,
  input  logic                                       enable,
  input  logic [TIME_BITS-1:0]                       urgent_threshold,

  // part-1 results from the south pins
  input  logic                                       part1_valid,
  output logic                                       part1_ready,
  input  logic [31:0]                                part1_data,

  // region state from the slices
  input  logic [SLICES-1:0]                          slice_done,
  input  logic [SLICES*USERS_PER_SLICE-1:0]          slice_held,
  input  logic [SLICES*USERS_PER_SLICE-1:0]          slice_complete,
  input  logic [SLICES*USERS_PER_SLICE*SLOT_BITS-1:0] slice_slot,

  // job bus at the slices
  output logic [SLICES-1:0]                          job_valid,
  output logic [SLICES*LOCAL_BITS-1:0]               job_user,
  output logic [SLICES*2-1:0]                        job_rank,
  output logic [SLICES*SLOT_BITS-1:0]                job_slot,
  output logic [SLICES-1:0]                          job_urgent,
  output logic [SLICES-1:0]                          job_fail,
  output logic [SLICES*USERS_PER_SLICE-1:0]          job_claimed,

  // register view
  output logic [TIME_BITS-1:0]                       timebase,
  output logic [5:0]                                 entry_count,
  output logic                                       dropped_event,
  output logic                                       duplicate_event,
  output logic                                       stale_event
);

  localparam int INDEX_WIDTH = $clog2(NUM_USERS);
  localparam int LOCAL_WIDTH = $clog2(USERS_PER_SLICE);
  localparam int KEY_BITS = TIME_BITS + 1;
  localparam int GROUP = 4;
  localparam int GROUPS = NUM_USERS / GROUP;
  localparam int POS_WIDTH = $clog2(GROUP);
  localparam int FIELD_BITS = 2 + SLOT_BITS + 1;
  localparam int STATUS_BITS = USERS_PER_SLICE * (2 + SLOT_BITS);
  localparam int JOB_BITS = LOCAL_WIDTH + FIELD_BITS + 1;

  // region state, registered beside the slice and again halfway on its way back, since the
  // outer slices are some 600 um from the scheduler
  logic [SLICES-1:0]                  done;
  logic [SLICES-1:0][STATUS_BITS-1:0] status;

  for (genvar s = 0; s < SLICES; s++) begin : status_return
    logic                   edge_done;
    logic [STATUS_BITS-1:0] edge_status;

    uci_pipe #(
      .WIDTH (STATUS_BITS)
    ) u_return (
      .clk       (clk),
      .rst_n     (slice_rst_n[s]),
      .in_valid  (slice_done[s]),
      .in_data   ({slice_slot[s*USERS_PER_SLICE*SLOT_BITS +: USERS_PER_SLICE*SLOT_BITS],
                   slice_complete[s*USERS_PER_SLICE +: USERS_PER_SLICE],
                   slice_held[s*USERS_PER_SLICE +: USERS_PER_SLICE]}),
      .out_valid (edge_done),
      .out_data  (edge_status)
    );

    uci_pipe #(
      .WIDTH (STATUS_BITS)
    ) u_mid (
      .clk       (clk),
      .rst_n     (slice_rst_n[s]),
      .in_valid  (edge_done),
      .in_data   (edge_status),
      .out_valid (done[s]),
      .out_data  (status[s])
    );
  end

  // user u lives in slice u mod 8 as local user u / 8
  logic [NUM_USERS-1:0]                region_held;
  logic [NUM_USERS-1:0]                region_complete;
  logic [NUM_USERS-1:0][SLOT_BITS-1:0] region_slot;
  logic [SLICES-1:0]                   busy;
  logic [SLICES-1:0]                   issued_slice;
  logic [NUM_USERS-1:0]                user_busy;
  logic [NUM_USERS-1:0]                issued_shown;

  for (genvar u = 0; u < NUM_USERS; u++) begin : user_view
    localparam int S = u % SLICES;
    localparam int L = u / SLICES;

    assign region_held[u] = status[S][L];
    assign region_complete[u] = status[S][USERS_PER_SLICE + L];
    assign region_slot[u] = status[S][2*USERS_PER_SLICE + SLOT_BITS*L +: SLOT_BITS];
    assign user_busy[u] = busy[S] | issued_slice[S];
  end

  // time base in units of 64 cycles
  // tick is registered a cycle ahead and is set while prescale is 63
  logic [5:0] prescale;
  logic       tick;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prescale <= '0;
      tick <= 1'b0;
      timebase <= '0;
    end else begin
      prescale <= prescale + 1'b1;
      tick <= prescale == 6'd62;
      if (tick) begin
        timebase <= timebase + 1'b1;
      end
    end
  end

  // part-1 input register
  logic        result_valid;
  logic [26:0] result;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part1_ready <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      part1_ready <= enable;
      result_valid <= part1_valid & part1_ready;
    end
  end

  always_ff @(posedge clk) begin
    result <= part1_data[26:0];
  end

  logic [INDEX_WIDTH-1:0] result_user;
  logic                   result_in_range;
  logic [1:0]             result_rank;
  logic                   result_fail;
  logic [SLOT_BITS-1:0]   result_slot;
  logic [TIME_BITS-1:0]   result_slack;

  assign result_user = result[INDEX_WIDTH-1:0];
  assign result_in_range = result[USER_BITS-1:INDEX_WIDTH] == '0;
  assign result_rank = result[7:6];
  assign result_fail = result[8];
  assign result_slot = result[10:9];
  assign result_slack = result[26:11];

  // table
  logic [NUM_USERS-1:0]                 entry_valid;
  logic [NUM_USERS-1:0]                 entry_overdue;
  logic [NUM_USERS-1:0][TIME_BITS-1:0]  entry_left;
  logic [NUM_USERS-1:0][FIELD_BITS-1:0] entry_field;
  logic [NUM_USERS-1:0]                 insert_hit;
  logic [NUM_USERS-1:0]                 issue_hit;
  logic [NUM_USERS-1:0]                 issued;
  logic [NUM_USERS-1:0]                 stale_hit;
  logic [NUM_USERS-1:0]                 present;

  // an issued entry leaves the table a cycle after its issue, and counts as gone meanwhile
  assign present = entry_valid & ~issued;

  // insert check
  logic                 known;
  logic                 matched;
  logic                 duplicate;
  logic                 insert;
  logic                 dropped;
  logic [TIME_BITS-1:0] insert_left;
  logic                 insert_overdue;

  assign known = result_in_range & present[result_user];
  assign matched = result_in_range & region_held[result_user]
                 & ((region_slot[result_user] == result_slot)
                    | (issued_shown[result_user] & (SLOT_BITS'(region_slot[result_user] + 1'b1) == result_slot)));
  assign duplicate = result_valid & known;
  assign insert = result_valid & !known & matched;
  assign dropped = result_valid & !known & !matched;

  // the entry keeps deadline minus time, so a tick in this cycle is taken off at once
  assign insert_left = result_slack - TIME_BITS'(tick);
  assign insert_overdue = result_slack == '0;

  for (genvar u = 0; u < NUM_USERS; u++) begin : entry
    assign insert_hit[u] = insert & (result_user == INDEX_WIDTH'(u));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid[u] <= 1'b0;
      end else if (insert_hit[u]) begin
        entry_valid[u] <= 1'b1;
      end else if (issued[u] | stale_hit[u]) begin
        entry_valid[u] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (insert_hit[u]) begin
        entry_left[u] <= insert_left;
        entry_overdue[u] <= insert_overdue;
        entry_field[u] <= {result_rank, result_slot, result_fail};
      end else begin
        entry_left[u] <= entry_left[u] - TIME_BITS'(tick);
        entry_overdue[u] <= entry_overdue[u] | (entry_left[u] == '0);
      end
    end
  end

  // eligibility and stale entries
  logic [NUM_USERS-1:0] region_ours;
  logic [NUM_USERS-1:0] region_next;
  logic [NUM_USERS-1:0] eligible;
  logic [NUM_USERS-1:0] stale;
  logic [NUM_USERS-1:0][KEY_BITS-1:0] key;

  for (genvar u = 0; u < NUM_USERS; u++) begin : check
    assign region_ours[u] = region_held[u] & (region_slot[u] == entry_field[u][1 +: SLOT_BITS]);
    assign region_next[u] = region_held[u] & issued_shown[u]
                          & (SLOT_BITS'(region_slot[u] + 1'b1) == entry_field[u][1 +: SLOT_BITS]);
    assign eligible[u] = present[u] & region_ours[u] & region_complete[u] & !user_busy[u];
    assign stale[u] = present[u] & !region_ours[u] & !region_next[u];
    assign key[u] = {!entry_overdue[u], entry_left[u]};
  end

  // one stale entry leaves a cycle; it can never be eligible meanwhile
  always_comb begin
    logic found;
    found = 1'b0;
    for (int u = 0; u < NUM_USERS; u++) begin
      stale_hit[u] = stale[u] & !found;
      found = found | stale[u];
    end
  end

  // urgency of every entry, beside the stage 1 compares
  // the threshold is a static setting and takes a register of its own here
  logic [TIME_BITS-1:0] threshold;
  logic [NUM_USERS-1:0] urgent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      threshold <= '0;
    end else begin
      threshold <= urgent_threshold;
    end
  end

  for (genvar u = 0; u < NUM_USERS; u++) begin : urgency
    assign urgent[u] = entry_overdue[u] | (entry_left[u] < threshold);
  end

  // select stage 1: best of each group of four
  logic [GROUPS-1:0]                 group_valid;
  logic [GROUPS-1:0][POS_WIDTH-1:0]  group_pos;
  logic [GROUPS-1:0][KEY_BITS-1:0]   group_key;
  logic [GROUPS-1:0][FIELD_BITS-1:0] group_field;
  logic [GROUPS-1:0]                 group_urgent;

  for (genvar g = 0; g < GROUPS; g++) begin : group
    logic [GROUP-1:0] win;
    logic [POS_WIDTH-1:0] pos;
    logic [KEY_BITS-1:0] best_key;
    logic [FIELD_BITS-1:0] best_field;
    logic best_urgent;

    // lower user wins a tie
    always_comb begin
      for (int m = 0; m < GROUP; m++) begin
        win[m] = eligible[g*GROUP+m];
        for (int n = 0; n < GROUP; n++) begin
          if (n < m) begin
            win[m] = win[m] & (!eligible[g*GROUP+n] | (key[g*GROUP+m] < key[g*GROUP+n]));
          end else if (n > m) begin
            win[m] = win[m] & (!eligible[g*GROUP+n] | !(key[g*GROUP+n] < key[g*GROUP+m]));
          end
        end
      end
    end

    always_comb begin
      pos = '0;
      best_key = '0;
      best_field = '0;
      best_urgent = 1'b0;
      for (int m = 0; m < GROUP; m++) begin
        pos = pos | ({POS_WIDTH{win[m]}} & POS_WIDTH'(m));
        best_key = best_key | ({KEY_BITS{win[m]}} & key[g*GROUP+m]);
        best_field = best_field | ({FIELD_BITS{win[m]}} & entry_field[g*GROUP+m]);
        best_urgent = best_urgent | (win[m] & urgent[g*GROUP+m]);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        group_valid[g] <= 1'b0;
      end else begin
        group_valid[g] <= |win;
      end
    end

    always_ff @(posedge clk) begin
      group_pos[g] <= pos;
      group_key[g] <= best_key;
      group_field[g] <= best_field;
      group_urgent[g] <= best_urgent;
    end
  end

  // select stage 2
  // a group winner that lost its eligibility since stage 1 (issued, its slice now busy, or stale)
  // still takes part. If it wins, nothing is issued this cycle, because its group's next best is not
  // known yet and may be earlier than every other group's winner.
  logic [GROUPS-1:0] qualified;
  logic [GROUPS-1:0] pick;
  logic [GROUPS-1:0] issue_group;

  for (genvar g = 0; g < GROUPS; g++) begin : final_pick
    assign qualified[g] = eligible[g*GROUP + int'(group_pos[g])];
  end

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      pick[g] = group_valid[g];
      for (int h = 0; h < GROUPS; h++) begin
        if (h < g) begin
          pick[g] = pick[g] & (!group_valid[h] | (group_key[g] < group_key[h]));
        end else if (h > g) begin
          pick[g] = pick[g] & (!group_valid[h] | !(group_key[h] < group_key[g]));
        end
      end
    end
  end

  assign issue_group = pick & qualified;


  always_comb begin
    for (int u = 0; u < NUM_USERS; u++) begin
      issue_hit[u] = issue_group[u / GROUP] & (group_pos[u / GROUP] == POS_WIDTH'(u % GROUP));
    end
  end

  // issue register
  // issued entry and slice, one-hot for the table and the job bus
  logic [LOCAL_WIDTH-1:0] issue_local;
  logic [FIELD_BITS-1:0]  issue_field;
  logic                   issue_urgent;
  logic [INDEX_WIDTH-1:0] pick_user;
  logic [FIELD_BITS-1:0]  pick_field;
  logic                   pick_urgent;
  logic [SLICES-1:0]      start;

  always_comb begin
    pick_user = '0;
    pick_field = '0;
    pick_urgent = 1'b0;
    for (int g = 0; g < GROUPS; g++) begin
      pick_user = pick_user | ({INDEX_WIDTH{pick[g]}} & {(INDEX_WIDTH-POS_WIDTH)'(g), group_pos[g]});
      pick_field = pick_field | ({FIELD_BITS{pick[g]}} & group_field[g]);
      pick_urgent = pick_urgent | (pick[g] & group_urgent[g]);
    end
  end

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      start[s] = 1'b0;
      for (int u = s; u < NUM_USERS; u += SLICES) begin
        start[s] = start[s] | issue_hit[u];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued <= '0;
      issued_slice <= '0;
    end else begin
      issued <= issue_hit;
      issued_slice <= start;
    end
  end

  always_ff @(posedge clk) begin
    issue_local <= pick_user[INDEX_WIDTH-1:SLICE_BITS];
    issue_field <= pick_field;
    issue_urgent <= pick_urgent;
  end

  // a slice is busy from the cycle after its issue until its job_done comes back
  // in the issue cycle itself issued_slice stands in for it
  for (genvar s = 0; s < SLICES; s++) begin : readout
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        busy[s] <= 1'b0;
      end else if (done[s]) begin
        busy[s] <= 1'b0;
      end else if (issued_slice[s]) begin
        busy[s] <= 1'b1;
      end
    end
  end

  // an issued job's slot stays in its slice's status until the job has started there and the
  // status has come back, so meanwhile a result for the user's next slot is taken as matching
  // and an entry for it is not stale
  logic [SLICES-1:0]                  issued_valid;
  logic [SLICES-1:0][LOCAL_WIDTH-1:0] issued_local;
  logic [SLICES-1:0][SLOT_BITS-1:0]   issued_slot;

  for (genvar s = 0; s < SLICES; s++) begin : issued_view
    logic                   pending;
    logic [LOCAL_WIDTH-1:0] local_user;
    logic [SLOT_BITS-1:0]   local_slot;
    logic                   shown;

    assign pending = issued_slice[s] | issued_valid[s];
    assign local_user = issued_slice[s] ? issue_local : issued_local[s];
    assign local_slot = issued_slice[s] ? issue_field[1 +: SLOT_BITS] : issued_slot[s];
    assign shown = status[s][local_user] & (status[s][2*USERS_PER_SLICE + SLOT_BITS*local_user +: SLOT_BITS] == local_slot);

    for (genvar l = 0; l < USERS_PER_SLICE; l++) begin : local_view
      assign issued_shown[l*SLICES + s] = pending & shown & (local_user == LOCAL_WIDTH'(l));
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        issued_valid[s] <= 1'b0;
      end else begin
        issued_valid[s] <= pending & shown;
      end
    end

    always_ff @(posedge clk) begin
      if (issued_slice[s]) begin
        issued_local[s] <= issue_local;
        issued_slot[s] <= issue_field[1 +: SLOT_BITS];
      end
    end
  end

  // job bus, three stages to every slice: one beside the scheduler, one halfway and one beside
  // the slice, so that no link is longer than about 300 um
  for (genvar s = 0; s < SLICES; s++) begin : job_bus
    logic                near_valid;
    logic [JOB_BITS-1:0] near_job;
    logic                mid_valid;
    logic [JOB_BITS-1:0] mid_job;
    logic [JOB_BITS-1:0] far_job;

    uci_pipe #(
      .WIDTH (JOB_BITS)
    ) u_near (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (issued_slice[s]),
      .in_data   ({issue_local, issue_field, issue_urgent}),
      .out_valid (near_valid),
      .out_data  (near_job)
    );

    uci_pipe #(
      .WIDTH (JOB_BITS)
    ) u_mid (
      .clk       (clk),
      .rst_n     (slice_rst_n[s]),
      .in_valid  (near_valid),
      .in_data   (near_job),
      .out_valid (mid_valid),
      .out_data  (mid_job)
    );

    uci_pipe #(
      .WIDTH (JOB_BITS)
    ) u_far (
      .clk       (clk),
      .rst_n     (slice_rst_n[s]),
      .in_valid  (mid_valid),
      .in_data   (mid_job),
      .out_valid (job_valid[s]),
      .out_data  (far_job)
    );

    // users of this slice with an entry, on the same three stages as the jobs
    // an entry stays valid in its issue cycle, so the slice sees the claim fall only after the
    // job has arrived. Like the job fields, the outer stages have no reset of their own, because
    // a reset lasts long enough to pass the first stage's zeros through them.
    logic [USERS_PER_SLICE-1:0] claimed;
    logic [USERS_PER_SLICE-1:0] near_claimed;
    logic [USERS_PER_SLICE-1:0] mid_claimed;
    logic [USERS_PER_SLICE-1:0] far_claimed;

    for (genvar l = 0; l < USERS_PER_SLICE; l++) begin : local_user
      assign claimed[l] = entry_valid[l*SLICES + s];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        near_claimed <= '0;
      end else begin
        near_claimed <= claimed;
      end
    end

    always_ff @(posedge clk) begin
      mid_claimed <= near_claimed;
      far_claimed <= mid_claimed;
    end

    assign job_claimed[s*USERS_PER_SLICE +: USERS_PER_SLICE] = far_claimed;

    assign job_user[s*LOCAL_BITS +: LOCAL_BITS] = LOCAL_BITS'(far_job[JOB_BITS-1 -: LOCAL_WIDTH]);
    assign job_rank[s*2 +: 2] = far_job[JOB_BITS-LOCAL_WIDTH-1 -: 2];
    assign job_slot[s*SLOT_BITS +: SLOT_BITS] = far_job[2 +: SLOT_BITS];
    assign job_fail[s] = far_job[1];
    assign job_urgent[s] = far_job[0];
  end

  // table fill and events
  // the fill is counted from the table itself, a cycle after it changes
  logic [5:0] fill;

  always_comb begin
    fill = '0;
    for (int u = 0; u < NUM_USERS; u++) begin
      fill = fill + 6'(present[u]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_count <= '0;
      dropped_event <= 1'b0;
      duplicate_event <= 1'b0;
      stale_event <= 1'b0;
    end else begin
      entry_count <= fill;
      dropped_event <= dropped;
      duplicate_event <= duplicate;
      stale_event <= |stale_hit;
    end
  end

  // assertions start once this block has been reset, because a random power-up state means nothing
  // until then; a 16-bit mark is unlikely to come up by chance
  logic [15:0] checks_armed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 16'hC35A;
    end
  end

  issue_only_eligible: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_armed !== 16'hC35A) (issue_hit & ~eligible) == '0);
  issue_one_at_most: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_armed !== 16'hC35A) $onehot0(issue_hit));
  issued_still_valid: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_armed !== 16'hC35A) (issued & ~entry_valid) == '0);
  tick_every_64: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_armed !== 16'hC35A) tick == (prescale == 6'd63));

endmodule
