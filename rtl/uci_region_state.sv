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
  logic    [USERS_PER_SLICE-1:0][SLOT_BITS-1:0]  slot;
  logic    [USERS_PER_SLICE-1:0][SLOT_BITS-1:0]  follower_slot;
  logic    [USERS_PER_SLICE-1:0][INDEX_BITS-1:0] count;
  logic    [USERS_PER_SLICE-1:0][RING_BITS-1:0]  base;
  logic    [USERS_PER_SLICE-1:0][INDEX_BITS-1:0] follower_count;
  logic    [USERS_PER_SLICE-1:0][RING_BITS-1:0]  follower_base;

  region_t [USERS_PER_SLICE-1:0]                 next_state;
  logic    [USERS_PER_SLICE-1:0]                 next_follower;
  logic    [USERS_PER_SLICE-1:0]                 next_ended;
  logic    [USERS_PER_SLICE-1:0][SLOT_BITS-1:0]  next_slot;
  logic    [USERS_PER_SLICE-1:0][SLOT_BITS-1:0]  next_follower_slot;
  logic    [USERS_PER_SLICE-1:0][INDEX_BITS-1:0] next_count;
  logic    [USERS_PER_SLICE-1:0][RING_BITS-1:0]  next_base;
  logic    [USERS_PER_SLICE-1:0][INDEX_BITS-1:0] next_follower_count;
  logic    [USERS_PER_SLICE-1:0][RING_BITS-1:0]  next_follower_base;
  logic    [2:0]                                 discards;
  logic    [USERS_PER_SLICE-1:0][1:0]            added;
  logic    [USERS_PER_SLICE-1:0]                 kept;
  logic                                          readout_idle;

  logic    [2:0]                                 discarded;
  logic    [2:0]                                 backlog;
  logic    [3:0]                                 waiting;

  // a complete region that a part-1 result has claimed is kept when the user's next slot
  // reaches the head, if the readout is free and no further slot has been classified. The next
  // slot fills behind it on its own count, and only its writes that reach the kept region's
  // words wait, as behind a job
  always_comb begin
    readout_idle = !job_start;
    for (int u = 0; u < USERS_PER_SLICE; u++) begin
      kept[u] = (state[u] == COMPLETE) && follower[u];
      if (state[u] == READING) begin
        readout_idle = 1'b0;
      end
    end
  end

  // events of one cycle in order: a kept region given up, job start, job end, the head entry,
  // the second write
  always_comb begin
    discards = '0;
    for (int u = 0; u < USERS_PER_SLICE; u++) begin
      next_state[u] = state[u];
      next_follower[u] = follower[u];
      next_ended[u] = ended[u];
      next_slot[u] = slot[u];
      next_follower_slot[u] = follower_slot[u];
      next_count[u] = count[u];
      next_base[u] = base[u];
      next_follower_count[u] = follower_count[u];
      next_follower_base[u] = follower_base[u];

      // both writes of the cycle in one adder, counted for the user's latest slot
      // A start of the user never leaves with a write of the same user, so a region that is kept
      // now stays kept for this cycle's writes unless it is given up or read. The write of a bad
      // slot's end is not counted, because that slot is discarded.
      added[u] = {1'b0, head_pop && head_user == LOCAL_BITS'(u) && head_write && !(head_last && head_bad)}
               + {1'b0, second_pop && second_user == LOCAL_BITS'(u)};
      if (kept[u]) begin
        next_follower_count[u] = follower_count[u] + INDEX_BITS'(added[u]);
      end

      // a kept region is given up when its claim has gone, when another user's job takes the
      // readout, or when a further slot has been classified, because the previous configuration
      // then belongs to the next slot
      if (kept[u] && !(job_start && job_user == LOCAL_BITS'(u))
          && (!claimed[u] || job_start || pending_first[u])) begin
        discards = discards + 1'b1;
        next_state[u] = ended[u] ? COMPLETE : FILLING;
        next_follower[u] = 1'b0;
        next_ended[u] = 1'b0;
        next_slot[u] = follower_slot[u];
        next_count[u] = follower_count[u] + INDEX_BITS'(added[u]);
        next_base[u] = follower_base[u];
      end

      // the next slot of a kept region goes on behind the job with the writes it has done
      if (job_start && job_user == LOCAL_BITS'(u)) begin
        next_state[u] = READING;
        if (kept[u]) begin
          next_slot[u] = follower_slot[u];
          next_count[u] = follower_count[u] + INDEX_BITS'(added[u]);
          next_base[u] = follower_base[u];
        end
      end

      // the slot that started behind the job keeps its words
      if (job_end && job_user == LOCAL_BITS'(u)) begin
        if (follower[u] && ended[u]) begin
          next_state[u] = COMPLETE;
        end else if (follower[u]) begin
          next_state[u] = FILLING;
        end else begin
          next_state[u] = EMPTY;
          next_count[u] = '0;
        end
        next_follower[u] = 1'b0;
        next_ended[u] = 1'b0;
      end

      // slot starts and ends behind a job or a kept region leave the queue at once
      if (head_pop && head_user == LOCAL_BITS'(u)) begin
        if (head_first) begin
          if (next_state[u] == READING) begin
            if (next_follower[u]) begin
              discards = discards + 1'b1;
            end
            next_follower[u] = 1'b1;
            next_ended[u] = 1'b0;
            next_slot[u] = head_slot;
            next_count[u] = '0;
            next_base[u] = head_position;
          end else if (next_state[u] == COMPLETE && next_follower[u]) begin
            if (next_ended[u]) begin
              discards = discards + 1'b1;
            end
            next_ended[u] = 1'b0;
            next_follower_slot[u] = head_slot;
            next_follower_count[u] = '0;
            next_follower_base[u] = head_position;
          end else if (next_state[u] == COMPLETE && claimed[u] && readout_idle && !pending_more[u]) begin
            next_follower[u] = 1'b1;
            next_ended[u] = 1'b0;
            next_follower_slot[u] = head_slot;
            next_follower_count[u] = '0;
            next_follower_base[u] = head_position;
          end else begin
            if (next_state[u] != EMPTY) begin
              discards = discards + 1'b1;
            end
            next_state[u] = FILLING;
            next_slot[u] = head_slot;
            next_count[u] = '0;
            next_base[u] = head_position;
          end
        end
        if (head_last && (next_state[u] == READING || next_state[u] == COMPLETE) && next_follower[u]) begin
          if (head_bad) begin
            next_follower[u] = 1'b0;
            if (next_state[u] == READING) begin
              next_count[u] = '0;
            end else begin
              next_follower_count[u] = '0;
            end
            discards = discards + 1'b1;
          end else begin
            next_ended[u] = 1'b1;
          end
        end else if (head_last && next_state[u] == FILLING) begin
          if (head_bad) begin
            next_state[u] = EMPTY;
            next_count[u] = '0;
            discards = discards + 1'b1;
          end else begin
            next_state[u] = COMPLETE;
          end
        end
      end

      if (!kept[u]) begin
        next_count[u] = next_count[u] + INDEX_BITS'(added[u]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= '{default: EMPTY};
      follower <= '0;
      ended <= '0;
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
      job_held[u] = (state[u] == FILLING) || (state[u] == COMPLETE)
                 || (state[u] == READING && (follower[u] || pending_first[u]));
      job_complete[u] = (state[u] == COMPLETE) && !pending_more[u] && !(follower[u] && pending_first[u])
                     && (!pending_first[u] || claimed[u]);
      job_slot_held[SLOT_BITS*u +: SLOT_BITS] = (state[u] == READING && pending_first[u]) ? SLOT_BITS'(slot[u] + 1'b1) : slot[u];
      held_count[INDEX_BITS*u +: INDEX_BITS] = count[u];
      held_base[RING_BITS*u +: RING_BITS] = base[u];
    end
  end

endmodule
