module uci_region_state
  import uci_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // entries leaving the write queue
  input  logic                                 head_pop,
  input  logic [LOCAL_BITS-1:0]                head_user,
  input  logic                                 head_first,
  input  logic [SLOT_BITS-1:0]                 head_slot,
  input  logic [RING_BITS-1:0]                 head_position,
  input  logic                                 head_last,
  input  logic                                 head_bad,
  input  logic                                 head_write,
  input  logic                                 second_pop,
  input  logic [LOCAL_BITS-1:0]                second_user,
  input  logic [USERS_PER_SLICE-1:0]           pending_first,
  input  logic [USERS_PER_SLICE-1:0]           pending_more,
  input  logic [USERS_PER_SLICE-1:0]           claimed,

  // readout
  input  logic                                 job_start,
  input  logic                                 job_end,
  input  logic [LOCAL_BITS-1:0]                job_user,
  output logic [USERS_PER_SLICE-1:0]           reading,
  output logic [USERS_PER_SLICE-1:0]           holding,
  output logic [USERS_PER_SLICE-1:0]           older,
  output logic [USERS_PER_SLICE-1:0]           behind,

  // status
  output logic [USERS_PER_SLICE-1:0]           job_held,
  output logic [USERS_PER_SLICE-1:0]           job_complete,
  output logic [SLOT_BITS*USERS_PER_SLICE-1:0] job_slot_held,
  output logic [INDEX_BITS*USERS_PER_SLICE-1:0] held_count,
  output logic [RING_BITS*USERS_PER_SLICE-1:0] held_base,
  output logic                                 discard_event
);

  typedef enum logic [1:0] {
    EMPTY,
    FILLING,
    COMPLETE,
    READING
  } region_t;

  region_t [USERS_PER_SLICE-1:0]                 state;
  logic    [USERS_PER_SLICE-1:0]                 follower;
  logic    [USERS_PER_SLICE-1:0]                 ended;
  logic    [USERS_PER_SLICE-1:0]                 further;
  logic    [USERS_PER_SLICE-1:0]                 further_ended;
  logic    [USERS_PER_SLICE-1:0]                 follower_claimed;
  logic    [USERS_PER_SLICE-1:0][SLOT_BITS-1:0]  slot;
  logic    [USERS_PER_SLICE-1:0][SLOT_BITS-1:0]  follower_slot;
  logic    [USERS_PER_SLICE-1:0][INDEX_BITS-1:0] count;
  logic    [USERS_PER_SLICE-1:0][RING_BITS-1:0]  base;
  logic    [USERS_PER_SLICE-1:0][INDEX_BITS-1:0] follower_count;
  logic    [USERS_PER_SLICE-1:0][RING_BITS-1:0]  follower_base;

  region_t [USERS_PER_SLICE-1:0]                 next_state;
  logic    [USERS_PER_SLICE-1:0]                 next_follower;
  logic    [USERS_PER_SLICE-1:0]                 next_ended;
  logic    [USERS_PER_SLICE-1:0]                 next_further;
  logic    [USERS_PER_SLICE-1:0]                 next_further_ended;
  logic    [USERS_PER_SLICE-1:0]                 next_follower_claimed;
  logic    [USERS_PER_SLICE-1:0][SLOT_BITS-1:0]  next_slot;
  logic    [USERS_PER_SLICE-1:0][SLOT_BITS-1:0]  next_follower_slot;
  logic    [USERS_PER_SLICE-1:0][INDEX_BITS-1:0] next_count;
  logic    [USERS_PER_SLICE-1:0][RING_BITS-1:0]  next_base;
  logic    [USERS_PER_SLICE-1:0][INDEX_BITS-1:0] next_follower_count;
  logic    [USERS_PER_SLICE-1:0][RING_BITS-1:0]  next_follower_base;
  logic    [2:0]                                 discards;
  logic    [USERS_PER_SLICE-1:0]                 kept;
  logic    [USERS_PER_SLICE-1:0]                 kept_stays;
  logic    [USERS_PER_SLICE-1:0]                 further_stays;

  // updates for the head entry left and taken
  (* keep *) region_t [1:0][USERS_PER_SLICE-1:0]                 state_after;
  (* keep *) logic    [1:0][USERS_PER_SLICE-1:0]                 follower_after;
  (* keep *) logic    [1:0][USERS_PER_SLICE-1:0]                 ended_after;
  (* keep *) logic    [1:0][USERS_PER_SLICE-1:0]                 further_after;
  (* keep *) logic    [1:0][USERS_PER_SLICE-1:0]                 further_ended_after;
  (* keep *) logic    [1:0][USERS_PER_SLICE-1:0][SLOT_BITS-1:0]  slot_after;
  (* keep *) logic    [1:0][USERS_PER_SLICE-1:0][SLOT_BITS-1:0]  follower_slot_after;
  (* keep *) logic    [1:0][USERS_PER_SLICE-1:0][INDEX_BITS-1:0] count_after;
  (* keep *) logic    [1:0][USERS_PER_SLICE-1:0][RING_BITS-1:0]  base_after;
  (* keep *) logic    [1:0][USERS_PER_SLICE-1:0][INDEX_BITS-1:0] follower_count_after;
  (* keep *) logic    [1:0][USERS_PER_SLICE-1:0][RING_BITS-1:0]  follower_base_after;
  (* keep *) logic    [1:0][2:0]                                 discards_after;
  logic    [USERS_PER_SLICE-1:0][INDEX_BITS-1:0] count_second;
  logic    [USERS_PER_SLICE-1:0][INDEX_BITS-1:0] follower_count_second;

  logic    [2:0]                                 discarded;
  logic    [2:0]                                 backlog;
  logic    [3:0]                                 waiting;

  // a complete region that a part-1 result has claimed is kept when the user's next slot
  // reaches the head and no further slot has been classified. The next slot fills beside it on
  // its own count, and only its writes that reach the kept region's words wait, as behind a job.
  // Under a job, an ended next slot whose result came before a further slot was classified
  // waits behind the job in the same way (further), and becomes kept when the job ends.
  always_comb begin
    for (int u = 0; u < USERS_PER_SLICE; u++) begin
      kept[u] = (state[u] == COMPLETE) && follower[u];
    end
  end

  // events of one cycle in order: a kept or waiting region given up, job start, job end, the
  // head entry, the second write
  // In revision B the write grants follow the part-2 read's request late in the cycle, so the
  // update is formed for the head entry left and for it taken, on kept nets, and the grants pick
  // one last. The second write only adds to a count.
  always_comb begin
    for (int u = 0; u < USERS_PER_SLICE; u++) begin
      kept_stays[u] = kept[u] && !(job_start && job_user == LOCAL_BITS'(u))
                   && claimed[u] && !pending_first[u];
      further_stays[u] = further[u] && claimed[u] && !pending_first[u];
    end

    for (int pop = 0; pop < 2; pop++) begin
      discards_after[pop] = '0;
      for (int u = 0; u < USERS_PER_SLICE; u++) begin
        logic head_here;
        logic head_added;

        head_here = (pop == 1) && head_user == LOCAL_BITS'(u);
        state_after[pop][u] = state[u];
        follower_after[pop][u] = follower[u];
        ended_after[pop][u] = ended[u];
        further_after[pop][u] = further[u];
        further_ended_after[pop][u] = further_ended[u];
        slot_after[pop][u] = slot[u];
        follower_slot_after[pop][u] = follower_slot[u];
        count_after[pop][u] = count[u];
        base_after[pop][u] = base[u];
        follower_count_after[pop][u] = follower_count[u];
        follower_base_after[pop][u] = follower_base[u];

        // writes count for the user's latest slot
        // A start of the user never leaves with a write of the same user, so a region that is
        // kept now stays kept for this cycle's writes unless it is given up or read. The write of
        // a bad slot's end is not counted, because that slot is discarded.
        head_added = head_here && head_write && !(head_last && head_bad);
        if (kept[u] || further[u]) begin
          follower_count_after[pop][u] = follower_count[u] + INDEX_BITS'(head_added);
        end

        // a kept or waiting region is given up when its claim has gone or when a further slot has
        // been classified, because the previous configuration then belongs to the next slot
        if (further[u] && !further_stays[u]) begin
          discards_after[pop] = discards_after[pop] + 1'b1;
          further_after[pop][u] = 1'b0;
          further_ended_after[pop][u] = 1'b0;
          ended_after[pop][u] = further_ended[u];
          slot_after[pop][u] = follower_slot[u];
          count_after[pop][u] = follower_count[u] + INDEX_BITS'(head_added);
          base_after[pop][u] = follower_base[u];
        end

        if (kept[u] && !(job_start && job_user == LOCAL_BITS'(u))
            && (!claimed[u] || pending_first[u])) begin
          discards_after[pop] = discards_after[pop] + 1'b1;
          state_after[pop][u] = ended[u] ? COMPLETE : FILLING;
          follower_after[pop][u] = 1'b0;
          ended_after[pop][u] = 1'b0;
          slot_after[pop][u] = follower_slot[u];
          count_after[pop][u] = follower_count[u] + INDEX_BITS'(head_added);
          base_after[pop][u] = follower_base[u];
        end

        // the next slot of a kept region goes on behind the job with the writes it has done
        if (job_start && job_user == LOCAL_BITS'(u)) begin
          state_after[pop][u] = READING;
          if (kept[u]) begin
            slot_after[pop][u] = follower_slot[u];
            count_after[pop][u] = follower_count[u] + INDEX_BITS'(head_added);
            base_after[pop][u] = follower_base[u];
          end
        end

        // the slot that started behind the job keeps its words, and a region waiting behind the
        // job is kept with the further slot as its next slot
        if (job_end && job_user == LOCAL_BITS'(u)) begin
          if (further_after[pop][u]) begin
            state_after[pop][u] = COMPLETE;
            ended_after[pop][u] = further_ended_after[pop][u];
          end else if (follower_after[pop][u] && ended_after[pop][u]) begin
            state_after[pop][u] = COMPLETE;
            follower_after[pop][u] = 1'b0;
            ended_after[pop][u] = 1'b0;
          end else if (follower_after[pop][u]) begin
            state_after[pop][u] = FILLING;
            follower_after[pop][u] = 1'b0;
            ended_after[pop][u] = 1'b0;
          end else begin
            state_after[pop][u] = EMPTY;
            count_after[pop][u] = '0;
          end
          further_after[pop][u] = 1'b0;
          further_ended_after[pop][u] = 1'b0;
        end

        // slot starts and ends behind a job or a kept region leave the queue at once
        if (head_here) begin
          if (head_first) begin
            if (state_after[pop][u] == READING && follower_after[pop][u] && ended_after[pop][u]
                && !further_after[pop][u] && follower_claimed[u] && claimed[u]) begin
              further_after[pop][u] = 1'b1;
              further_ended_after[pop][u] = 1'b0;
              follower_slot_after[pop][u] = head_slot;
              follower_count_after[pop][u] = '0;
              follower_base_after[pop][u] = head_position;
            end else if (state_after[pop][u] == READING) begin
              if (follower_after[pop][u]) begin
                discards_after[pop] = discards_after[pop] + 1'b1;
              end
              if (further_after[pop][u]) begin
                discards_after[pop] = discards_after[pop] + 1'b1;
              end
              further_after[pop][u] = 1'b0;
              further_ended_after[pop][u] = 1'b0;
              follower_after[pop][u] = 1'b1;
              ended_after[pop][u] = 1'b0;
              slot_after[pop][u] = head_slot;
              count_after[pop][u] = '0;
              base_after[pop][u] = head_position;
            end else if (state_after[pop][u] == COMPLETE && follower_after[pop][u]) begin
              if (ended_after[pop][u]) begin
                discards_after[pop] = discards_after[pop] + 1'b1;
              end
              ended_after[pop][u] = 1'b0;
              follower_slot_after[pop][u] = head_slot;
              follower_count_after[pop][u] = '0;
              follower_base_after[pop][u] = head_position;
            end else if (state_after[pop][u] == COMPLETE && claimed[u] && !pending_more[u]) begin
              follower_after[pop][u] = 1'b1;
              ended_after[pop][u] = 1'b0;
              follower_slot_after[pop][u] = head_slot;
              follower_count_after[pop][u] = '0;
              follower_base_after[pop][u] = head_position;
            end else begin
              if (state_after[pop][u] != EMPTY) begin
                discards_after[pop] = discards_after[pop] + 1'b1;
              end
              state_after[pop][u] = FILLING;
              slot_after[pop][u] = head_slot;
              count_after[pop][u] = '0;
              base_after[pop][u] = head_position;
            end
          end
          if (head_last && further_after[pop][u]) begin
            if (head_bad) begin
              further_after[pop][u] = 1'b0;
              further_ended_after[pop][u] = 1'b0;
              follower_count_after[pop][u] = '0;
              discards_after[pop] = discards_after[pop] + 1'b1;
            end else begin
              further_ended_after[pop][u] = 1'b1;
            end
          end else if (head_last && (state_after[pop][u] == READING || state_after[pop][u] == COMPLETE)
              && follower_after[pop][u]) begin
            if (head_bad) begin
              follower_after[pop][u] = 1'b0;
              if (state_after[pop][u] == READING) begin
                count_after[pop][u] = '0;
              end else begin
                follower_count_after[pop][u] = '0;
              end
              discards_after[pop] = discards_after[pop] + 1'b1;
            end else begin
              ended_after[pop][u] = 1'b1;
            end
          end else if (head_last && state_after[pop][u] == FILLING) begin
            if (head_bad) begin
              state_after[pop][u] = EMPTY;
              count_after[pop][u] = '0;
              discards_after[pop] = discards_after[pop] + 1'b1;
            end else begin
              state_after[pop][u] = COMPLETE;
            end
          end
        end

        if (!kept[u] && !further[u]) begin
          count_after[pop][u] = count_after[pop][u] + INDEX_BITS'(head_added);
        end
      end
    end

    // the second write pops only with the head
    for (int u = 0; u < USERS_PER_SLICE; u++) begin
      count_second[u] = count_after[1][u] + 1'b1;
      follower_count_second[u] = follower_count_after[1][u] + 1'b1;
    end
  end

  // the grants pick last
  always_comb begin
    logic pick;
    pick = head_pop;
    discards = discards_after[pick];
    for (int u = 0; u < USERS_PER_SLICE; u++) begin
      logic second_here;
      second_here = second_pop && second_user == LOCAL_BITS'(u);
      next_state[u] = state_after[pick][u];
      next_follower[u] = follower_after[pick][u];
      next_ended[u] = ended_after[pick][u];
      next_further[u] = further_after[pick][u];
      next_further_ended[u] = further_ended_after[pick][u];
      next_slot[u] = slot_after[pick][u];
      next_follower_slot[u] = follower_slot_after[pick][u];
      next_base[u] = base_after[pick][u];
      next_follower_base[u] = follower_base_after[pick][u];
      next_count[u] = (second_here && !kept_stays[u] && !further_stays[u]) ? count_second[u]
                    : count_after[pick][u];
      next_follower_count[u] = (second_here && (kept_stays[u] || further_stays[u]))
                             ? follower_count_second[u] : follower_count_after[pick][u];
    end
  end

  // a claim under a job belongs to the next slot while that slot is reported, and not once a
  // further slot is, so it is only taken up before a further slot is classified
  always_comb begin
    for (int u = 0; u < USERS_PER_SLICE; u++) begin
      next_follower_claimed[u] = (state[u] == READING) && follower[u] && !further[u] && claimed[u]
                               && (follower_claimed[u] || !pending_first[u]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= '{default: EMPTY};
      follower <= '0;
      ended <= '0;
      further <= '0;
      further_ended <= '0;
      follower_claimed <= '0;
      slot <= '0;
      follower_slot <= '0;
      count <= '0;
      base <= '0;
      follower_count <= '0;
      follower_base <= '0;
    end else begin
      state <= next_state;
      follower <= next_follower;
      ended <= next_ended;
      further <= next_further;
      further_ended <= next_further_ended;
      follower_claimed <= next_follower_claimed;
      slot <= next_slot;
      follower_slot <= next_follower_slot;
      count <= next_count;
      base <= next_base;
      follower_count <= next_follower_count;
      follower_base <= next_follower_base;
    end
  end

  // one pulse for each discarded region
  // several regions can be discarded in one cycle, and the further pulses wait. The count takes
  // a register first, to keep the adder off the grant paths into the region update.
  assign waiting = {1'b0, backlog} + {1'b0, discarded};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      discarded <= '0;
      backlog <= '0;
      discard_event <= 1'b0;
    end else begin
      discarded <= discards;
      discard_event <= waiting != '0;
      if (waiting == '0) begin
        backlog <= '0;
      end else if (waiting > 4'd7) begin
        backlog <= 3'd7;
      end else begin
        backlog <= 3'(waiting - 1'b1);
      end
    end
  end

  // status
  // under a job, a slot start still on its way to the head is reported as the next number,
  // because a first candidate can wait at the head for the whole first pass
  always_comb begin
    for (int u = 0; u < USERS_PER_SLICE; u++) begin
      reading[u] = state[u] == READING;
      holding[u] = (state[u] == READING) || (state[u] == COMPLETE);
      older[u] = (state[u] == COMPLETE) && (follower[u] || pending_first[u]);
      behind[u] = further[u];
      job_held[u] = (state[u] == FILLING) || (state[u] == COMPLETE)
                 || (state[u] == READING && (follower[u] || pending_first[u]));
      job_complete[u] = (state[u] == COMPLETE) && !pending_more[u] && !(follower[u] && pending_first[u])
                     && (!pending_first[u] || claimed[u]);
      job_slot_held[SLOT_BITS*u +: SLOT_BITS] = (state[u] == READING && pending_first[u] && !further[u]
                                                 && !(follower[u] && follower_claimed[u]))
                                                ? SLOT_BITS'(slot[u] + 1'b1) : slot[u];
      held_count[INDEX_BITS*u +: INDEX_BITS] = count[u];
      held_base[RING_BITS*u +: RING_BITS] = base[u];
    end
  end

endmodule
