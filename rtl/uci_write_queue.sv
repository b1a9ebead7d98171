module uci_write_queue
  import uci_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // classified REs in arrival order
  input  logic                       fe_valid,
  output logic                       fe_ready,
  input  logic [LOCAL_BITS-1:0]      fe_user,
  input  logic                       fe_first,
  input  logic [SLOT_BITS-1:0]       fe_slot,
  input  logic                       fe_last,
  input  logic                       fe_bad,
  input  logic                       fe_write,
  input  logic [WORD_BITS-1:0]       fe_data,

  // held regions and the readout position, for writes that reach a held region's words
  input  logic [USERS_PER_SLICE-1:0]                 reading,
  input  logic [USERS_PER_SLICE-1:0]                 holding,
  input  logic [USERS_PER_SLICE-1:0]                 behind,
  input  logic [RING_BITS*USERS_PER_SLICE-1:0]       held_base,
  input  logic [INDEX_BITS*USERS_PER_SLICE-1:0]      held_count,
  input  logic                                       second_pass,
  input  logic [INDEX_BITS-1:0]                      read_index,
  input  logic [RING_BITS-1:0]                       read_base,
  input  logic [INDEX_BITS-1:0]                      read_count,

  // bank requests of the two oldest entries
  output logic [BANKS-1:0]           first_request,
  output logic [BANK_ADDR_BITS-1:0]  first_address,
  output logic [WORD_BITS-1:0]       first_data,
  input  logic                       first_grant,
  output logic [BANKS-1:0]           second_request,
  output logic [BANK_ADDR_BITS-1:0]  second_address,
  output logic [WORD_BITS-1:0]       second_data,
  input  logic                       second_grant,

  // retired entries
  output logic                       head_pop,
  output logic [LOCAL_BITS-1:0]      head_user,
  output logic                       head_first,
  output logic [SLOT_BITS-1:0]       head_slot,
  output logic [RING_BITS-1:0]       head_position,
  output logic                       head_last,
  output logic                       head_bad,
  output logic                       head_write,
  output logic                       second_pop,
  output logic [LOCAL_BITS-1:0]      second_user,

  output logic [USERS_PER_SLICE-1:0] pending_first,
  output logic [USERS_PER_SLICE-1:0] pending_second,
  output logic                       head_waits
);

  localparam int DEPTH = 4;

  typedef struct packed {
    logic [LOCAL_BITS-1:0]     user;
    logic                      first;
    logic [SLOT_BITS-1:0]      slot;
    logic                      last;
    logic                      bad;
    logic                      write;
    logic [RING_BITS-1:0]      position;
    logic [BANK_ADDR_BITS-1:0] address;
    logic [BANKS-1:0]          bank;
    logic [WORD_BITS-1:0]      data;
  } entry_t;

  entry_t [DEPTH-1:0] entry;
  logic   [DEPTH-1:0] valid;
  logic               lead_allowed;

  entry_t             incoming;
  logic               push;
  logic [USERS_PER_SLICE-1:0][RING_BITS-1:0] write_position;
  logic [RING_BITS-1:0] incoming_position;
  logic   [DEPTH-1:0] may_go;
  logic   [1:0]       pops;
  logic   [2:0]       count;
  logic   [2:0]       fill;

  entry_t [DEPTH-1:0] next_entry;
  logic   [DEPTH-1:0] next_valid;
  logic               retire;
  logic               start_only;

  // head registers for none, one and two retired entries
  (* keep *) logic [2:0][DEPTH-1:0] valid_after;
  (* keep *) logic [2:0]            allowed_after;
  (* keep *) logic [2:0][BANKS-1:0] first_after;
  (* keep *) logic [2:0][BANKS-1:0] second_after;
  (* keep *) logic [2:0]            ready_after;

  // incoming entry
  // REs that neither write nor bound a slot are not queued
  assign push = fe_valid && fe_ready && (fe_write || fe_first || fe_last);

  // each user's region is a ring, and every slot goes on from the word after the last one
  // written, so a next slot reaches the words of a region still held only when the two
  // together pass the ring's size
  always_comb begin
    incoming_position = '0;
    for (int u = 0; u < USERS_PER_SLICE; u++) begin
      if (fe_user == LOCAL_BITS'(u)) begin
        incoming_position = write_position[u];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_position <= '0;
    end else if (push && fe_write) begin
      for (int u = 0; u < USERS_PER_SLICE; u++) begin
        if (fe_user == LOCAL_BITS'(u)) begin
          write_position[u] <= (write_position[u] == RING_BITS'(REGION_CANDIDATES - 1)) ? '0
                             : write_position[u] + 1'b1;
        end
      end
    end
  end

  always_comb begin
    incoming.user = fe_user;
    incoming.first = fe_first;
    incoming.slot = fe_slot;
    incoming.last = fe_last;
    incoming.bad = fe_bad;
    incoming.write = fe_write;
    incoming.position = incoming_position;
    incoming.address = BANK_ADDR_BITS'(int'(fe_user) * REGION_WORDS + int'(incoming_position[RING_BITS-1:3]));
    incoming.bank = BANKS'(1) << incoming_position[2:0];
    incoming.data = fe_data;
  end

  // a write that reaches a word of its user's held region waits: under a job until the second
  // pass has read past that word, behind a complete region, or one waiting behind the job, until
  // a job reads it or the region is discarded
  always_comb begin
    for (int k = 0; k < DEPTH; k++) begin
      logic                  in_read;
      logic                  in_held;
      logic                  passed;
      logic [RING_BITS-1:0]  base;
      logic [INDEX_BITS-1:0] count;
      logic [RING_BITS:0]    read_offset;
      logic [RING_BITS:0]    held_offset;
      in_read = 1'b0;
      in_held = 1'b0;
      base = '0;
      count = '0;
      for (int u = 0; u < USERS_PER_SLICE; u++) begin
        if (entry[k].user == LOCAL_BITS'(u)) begin
          in_read = reading[u];
          in_held = (holding[u] && !reading[u]) || behind[u];
          base = held_base[RING_BITS*u +: RING_BITS];
          count = held_count[INDEX_BITS*u +: INDEX_BITS];
        end
      end

      read_offset = {1'b0, entry[k].position} - {1'b0, read_base};
      if (read_offset[RING_BITS]) begin
        read_offset = read_offset + (RING_BITS+1)'(REGION_CANDIDATES);
      end
      passed = second_pass && read_offset[RING_BITS-1:0] < read_index;
      in_read = in_read && (read_offset[RING_BITS-1:0] < read_count) && !passed;

      held_offset = {1'b0, entry[k].position} - {1'b0, base};
      if (held_offset[RING_BITS]) begin
        held_offset = held_offset + (RING_BITS+1)'(REGION_CANDIDATES);
      end
      in_held = in_held && (held_offset[RING_BITS-1:0] < count);

      may_go[k] = (!(in_read || in_held) || !entry[k].write) && !(entry[k].first && entry[k].write);
    end
  end

  // a write at the head that waits for the readout stops the queue
  assign head_waits = valid[0] && entry[0].write && !may_go[0];

  // a slot start that also writes leaves its start a cycle ahead of its write. The region state
  // keeps or discards a complete region only when the start reaches it, and the write must wait
  // on that decision, whose permission is taken a cycle ahead of the bank request.
  assign start_only = valid[0] && entry[0].first && entry[0].write;

  // the second entry retires only with the first
  assign retire     = valid[0] && lead_allowed && (!entry[0].write || first_grant);
  assign second_pop = retire && second_grant;
  assign pops       = {1'b0, retire} + {1'b0, second_pop};

  always_comb begin
    count = '0;
    for (int k = 0; k < DEPTH; k++) begin
      count = count + {2'b00, valid[k]};
    end
  end

  assign fill = count - {1'b0, pops};

  // shift down by the retired entries, then append
  always_comb begin
    for (int k = 0; k < DEPTH; k++) begin
      next_entry[k] = entry[k];
      next_valid[k] = 1'b0;
      for (int j = 0; j < DEPTH; j++) begin
        if (j == k + int'(pops)) begin
          next_entry[k] = entry[j];
          next_valid[k] = valid[j];
        end
      end
      if (!next_valid[k] && push && fill == 3'(k)) begin
        next_entry[k] = incoming;
        next_valid[k] = 1'b1;
      end
    end
    if (start_only) begin
      next_entry[0].first = 1'b0;
    end
  end

  // requests for the next cycle
  // A write behind a slot start of its own user took its permission before the start reached
  // the region state, which may keep the region in that cycle, so it waits to be the head.
  // A newly queued entry waits a cycle and takes its permission from the region state it will
  // meet, because a job may start on its user in the cycle it arrives. The grants come late in
  // the cycle, so the head registers are formed for each number of retired entries first, on
  // kept nets, and the grants pick one last.
  always_comb begin
    for (int p = 0; p < 3; p++) begin
      entry_t [DEPTH-1:0] after;
      logic   [DEPTH-1:0] after_valid;
      logic   [DEPTH-1:0] after_allowed;
      for (int k = 0; k < DEPTH; k++) begin
        after[k] = entry[k];
        after_valid[k] = 1'b0;
        after_allowed[k] = 1'b0;
        if (k + p < DEPTH) begin
          after[k] = entry[k + p];
          after_valid[k] = valid[k + p];
          after_allowed[k] = valid[k + p] && may_go[k + p];
        end
        if (!after_valid[k] && push && count == 3'(k + p)) begin
          after[k] = incoming;
          after_valid[k] = 1'b1;
          after_allowed[k] = 1'b0;
        end
      end
      valid_after[p] = after_valid;
      allowed_after[p] = after_allowed[0];
      first_after[p] = (after_valid[0] && after_allowed[0] && after[0].write) ? after[0].bank : '0;
      second_after[p] = (after_valid[0] && after_allowed[0] && after_valid[1] && after_allowed[1]
                         && after[1].write && !after[1].first && !after[1].last
                         && !(after[0].first && after[0].user == after[1].user)) ? after[1].bank : '0;
      ready_after[p] = !after_valid[DEPTH-1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      lead_allowed <= 1'b0;
      first_request <= '0;
      second_request <= '0;
      fe_ready <= 1'b0;
    end else if (second_pop) begin
      valid <= valid_after[2];
      lead_allowed <= allowed_after[2];
      first_request <= first_after[2];
      second_request <= second_after[2];
      fe_ready <= ready_after[2];
    end else if (retire) begin
      valid <= valid_after[1];
      lead_allowed <= allowed_after[1];
      first_request <= first_after[1];
      second_request <= second_after[1];
      fe_ready <= ready_after[1];
    end else begin
      valid <= valid_after[0];
      lead_allowed <= allowed_after[0];
      first_request <= first_after[0];
      second_request <= second_after[0];
      fe_ready <= ready_after[0];
    end
  end

  always_ff @(posedge clk) begin
    entry <= next_entry;
  end

  // outputs
  assign first_address  = entry[0].address;
  assign first_data     = entry[0].data;
  assign second_address = entry[1].address;
  assign second_data    = entry[1].data;

  assign head_pop    = retire || start_only;
  assign head_user   = entry[0].user;
  assign head_first  = entry[0].first;
  assign head_slot   = entry[0].slot;
  assign head_position = entry[0].position;
  assign head_last   = entry[0].last && !start_only;
  assign head_bad    = entry[0].bad;
  assign head_write  = entry[0].write && !start_only;
  assign second_user = entry[1].user;

  always_comb begin
    for (int u = 0; u < USERS_PER_SLICE; u++) begin
      pending_first[u] = 1'b0;
      pending_second[u] = 1'b0;
      for (int k = 0; k < DEPTH; k++) begin
        if (valid[k] && entry[k].first && entry[k].user == LOCAL_BITS'(u)) begin
          pending_second[u] = pending_first[u];
          pending_first[u] = 1'b1;
        end
      end
    end
  end

endmodule
