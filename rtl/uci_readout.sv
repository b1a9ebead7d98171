module uci_readout
  import uci_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  placement_t [USERS_PER_SLICE-1:0]      active_place,
  input  logic [4*USERS_PER_SLICE-1:0]          active_qm,
  input  logic [RANKS*USERS_PER_SLICE-1:0]      active_csi2_one,
  input  logic [RANKS*USERS_PER_SLICE-1:0]      active_csi2_two,

  // part-2 jobs
  input  logic                                  job_valid,
  input  logic [LOCAL_BITS-1:0]                 job_user,
  input  logic [1:0]                            job_rank,
  input  logic [SLOT_BITS-1:0]                  job_slot,
  input  logic                                  job_urgent,
  input  logic                                  job_fail,
  output logic                                  job_done,
  output logic                                  job_drop_event,

  // regions
  input  logic [USERS_PER_SLICE-1:0]            region_complete,
  input  logic [SLOT_BITS*USERS_PER_SLICE-1:0]  region_slot,
  input  logic [INDEX_BITS*USERS_PER_SLICE-1:0] region_count,
  input  logic [RING_BITS*USERS_PER_SLICE-1:0]  region_base,
  input  logic [USERS_PER_SLICE-1:0]            region_later,
  output logic                                  job_start,
  output logic                                  job_end,
  output logic [LOCAL_BITS-1:0]                 job_owner,
  output logic                                  second_pass,
  output logic [INDEX_BITS-1:0]                 read_index,
  output logic [RING_BITS-1:0]                  read_base,
  output logic [INDEX_BITS-1:0]                 read_count,

  // bank reads
  output logic                                  read_valid,
  output logic [BANKS-1:0]                      read_bank,
  output logic [BANK_ADDR_BITS-1:0]             read_address,
  input  logic                                  read_grant,
  input  logic [BANKS-1:0][WORD_BITS-1:0]       read_data,

  // held words
  output logic                                  ro_valid,
  input  logic                                  ro_ready,
  output logic                                  ro_csi2,
  output logic [WORD_BITS-1:0]                  ro_data,
  output logic [LOCAL_BITS-1:0]                 ro_user,
  output logic [SYMBOL_BITS-1:0]                ro_symbol,
  output logic [SC_BITS-1:0]                    ro_ordinal,
  output logic [SLOT_BITS-1:0]                  ro_slot,
  output logic                                  ro_urgent,
  output logic                                  ro_end
);

  typedef enum logic [1:0] {
    WALK_IDLE,
    WALK_START,
    WALK_FETCH,
    WALK_RUN
  } walk_t;

  // job register
  logic                         job_new;
  logic [LOCAL_BITS-1:0]        owner;
  logic [1:0]                   rank;
  logic [SLOT_BITS-1:0]         slot;
  logic                         urgent;
  logic                         fail;
  logic                         spare_clear;
  logic                         entry_one;
  logic                         entry_two;

  logic                         owner_complete;
  logic [SLOT_BITS-1:0]         owner_slot;
  logic [INDEX_BITS-1:0]        owner_count;
  logic [RING_BITS-1:0]         owner_base;
  logic                         owner_rank_used;
  logic                         owner_spare;
  logic                         owner_one;
  logic                         owner_two;
  logic                         owner_later;
  logic                         accept;

  // walk
  walk_t                        walk;
  logic                         busy;
  logic                         first_pass;
  logic                         merged;
  logic                         past_split;
  logic [INDEX_BITS-1:0]        split;
  logic [INDEX_BITS-1:0]        index;
  logic [BANKS-1:0]             index_bank;
  logic [RING_BITS-1:0]         base;
  logic [RING_BITS-4:0]         row;
  logic [INDEX_BITS-1:0]        remaining;
  logic [INDEX_BITS-1:0]        held;

  logic                         on_word;
  logic                         word_csi2;
  logic                         merge_now;
  logic [INDEX_BITS-1:0]        index_after;
  logic                         walk_request;
  logic                         walk_step;
  logic                         final_step;
  logic                         symbol_change;
  logic                         load_on_step;
  logic                         load_on_hold;
  logic                         load;
  logic                         pass_end;
  logic                         restart;
  logic                         finish;

  // first word
  logic                         early_pending;
  logic                         early_request;
  logic                         skip_first;
  logic                         fix_pending;
  logic                         fix_csi2;
  logic [1:0]                   fix_entry;
  logic                         fix_now;
  logic                         fix_seal;
  logic                         fix_end;

  // words in the buffer, the newest of each kind open until its end is known
  logic                         open_uci;
  logic [1:0]                   open_uci_entry;
  logic                         open_data;
  logic [1:0]                   open_data_entry;
  logic                         seal_uci;
  logic                         seal_data;
  logic                         allocate_sealed;
  logic [1:0]                   allocate_entry;
  logic                         space;
  logic                         in_flight;
  logic [1:0]                   in_flight_entry;
  logic [BANKS-1:0]             in_flight_bank;

  // plan and select
  logic                          plan_ready;
  logic [SYMBOL_BITS-1:0]        first_symbol;
  logic                          rank_leads;
  logic                          rank_single;
  logic                          next_valid;
  logic                          next_end;
  logic [SYMBOL_BITS-1:0]        next_symbol;
  logic [RANKS-1:0][SC_BITS-1:0] next_count;
  logic [RANKS-1:0][SC_BITS-1:0] next_stride;
  logic [RANKS-1:0]              next_active;
  logic [RANKS-1:0]              next_single;
  logic [RANKS-1:0]              next_closing;
  logic                          candidate;
  logic                          pass_word;
  logic [SYMBOL_BITS-1:0]        symbol;
  logic [SC_BITS-1:0]            ordinal;
  logic                          symbol_done;
  logic                          rank_final;
  logic                          own;

  // job register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_new <= 1'b0;
    end else begin
      job_new <= job_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (job_valid) begin
      owner <= job_user;
      rank <= job_rank;
      slot <= job_slot;
      urgent <= job_urgent;
      fail <= job_fail;
    end
  end

  // a job runs only on a complete region of its slot
  always_comb begin
    owner_complete = 1'b0;
    owner_slot = '0;
    owner_count = '0;
    owner_base = '0;
    owner_rank_used = 1'b0;
    owner_spare = 1'b0;
    owner_one = 1'b0;
    owner_two = 1'b0;
    owner_later = 1'b0;
    for (int u = 0; u < USERS_PER_SLICE; u++) begin
      if (owner == LOCAL_BITS'(u)) begin
        owner_complete = region_complete[u];
        owner_slot = region_slot[SLOT_BITS*u +: SLOT_BITS];
        owner_count = region_count[INDEX_BITS*u +: INDEX_BITS];
        owner_base = region_base[RING_BITS*u +: RING_BITS];
        owner_rank_used = active_place[u].csi2[rank].used;
        owner_spare = active_qm[4*u +: 4] < 4'd8;
        owner_one = active_csi2_one[RANKS*u + int'(rank)];
        owner_two = active_csi2_two[RANKS*u + int'(rank)];
        owner_later = region_later[u];
      end
    end
  end

  // placeholder handling of the job's words
  always_ff @(posedge clk) begin
    if (job_new) begin
      spare_clear <= owner_spare;
      entry_one <= owner_one;
      entry_two <= owner_two;
    end
  end

  assign accept    = job_new && owner_complete && (owner_slot == slot);
  assign job_start = accept;
  assign job_owner = owner;

  // bank reads
  // the region's first word is read right after the job starts, before the walk reaches it
  assign on_word       = (walk == WALK_RUN) && (pass_word || (merged && own && past_split)) && !skip_first;
  assign word_csi2     = first_pass || (merged && own);
  assign walk_request  = on_word && space;
  assign early_request = early_pending && space && (walk != WALK_RUN);
  assign read_valid    = walk_request || early_request;
  assign read_bank     = index_bank;
  assign read_address  = BANK_ADDR_BITS'(int'(owner) * REGION_WORDS + int'(row));

  // walk steps
  assign walk_step     = (walk == WALK_RUN) && (!on_word || read_grant);
  assign final_step    = walk_step && candidate && ((first_pass && rank_final) || (remaining == INDEX_BITS'(1)));
  assign symbol_change = walk_step && symbol_done && !final_step;
  // load with a step and without one, picked by the grant at the end
  assign load_on_step  = next_valid && symbol_done && !(candidate && ((first_pass && rank_final) || (remaining == INDEX_BITS'(1))));
  assign load_on_hold  = next_valid && (walk == WALK_FETCH) && (remaining != '0);
  assign load          = walk_step ? load_on_step : load_on_hold;
  assign restart       = (walk == WALK_START) && (remaining != '0) && plan_ready;

  assign pass_end = final_step
                 || (symbol_change && !next_valid && next_end)
                 || ((walk == WALK_FETCH) && ((remaining == '0) || (!next_valid && next_end)))
                 || ((walk == WALK_START) && (remaining == '0));

  // a later slot of the owner ends the first pass, and the second pass then also reads the
  // CSI part-2 words from the split on, so the next slot's writes never wait for a first pass
  assign merge_now   = first_pass && owner_later && (walk == WALK_RUN) && !pass_end && !fix_pending
                    && !early_pending && !skip_first;
  assign index_after = (walk_step && candidate) ? index + 1'b1 : index;

  assign finish      = pass_end && !first_pass;
  assign second_pass = busy && !first_pass;
  assign read_index  = index;
  assign read_base   = base;
  assign read_count  = held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk <= WALK_IDLE;
      busy <= 1'b0;
      first_pass <= 1'b0;
      merged <= 1'b0;
      past_split <= 1'b0;
      index <= '0;
      index_bank <= BANKS'(1);
      row <= '0;
      remaining <= '0;
      early_pending <= 1'b0;
      skip_first <= 1'b0;
    end else if (accept) begin
      walk <= WALK_START;
      busy <= 1'b1;
      first_pass <= !fail && owner_rank_used;
      merged <= 1'b0;
      past_split <= 1'b0;
      index <= '0;
      index_bank <= BANKS'(1) << owner_base[2:0];
      row <= owner_base[RING_BITS-1:3];
      remaining <= owner_count;
      early_pending <= owner_count != '0;
      skip_first <= 1'b0;
    end else begin
      if (early_request && read_grant) begin
        early_pending <= 1'b0;
        skip_first <= 1'b1;
      end else if (walk == WALK_RUN) begin
        early_pending <= 1'b0;
      end

      if (walk_step && candidate) begin
        if (index + 1'b1 == split) begin
          past_split <= 1'b1;
        end
        index <= index + 1'b1;
        index_bank <= {index_bank[BANKS-2:0], index_bank[BANKS-1]};
        if (index_bank[BANKS-1]) begin
          row <= (row == (RING_BITS-3)'(REGION_WORDS - 1)) ? '0 : row + 1'b1;
        end
        remaining <= remaining - 1'b1;
        skip_first <= 1'b0;
      end

      case (walk)
        WALK_START: begin
          if (restart) begin
            walk <= WALK_FETCH;
          end
        end
        WALK_FETCH: begin
          if (load) begin
            walk <= WALK_RUN;
          end
        end
        WALK_RUN: begin
          if (symbol_change && !next_valid && !next_end) begin
            walk <= WALK_FETCH;
          end
        end
        default: begin
        end
      endcase

      // the second pass walks the region again from its first word
      if (merge_now) begin
        first_pass <= 1'b0;
        merged <= 1'b1;
        past_split <= index_after == '0;
        walk <= WALK_START;
        index <= '0;
        index_bank <= BANKS'(1) << base[2:0];
        row <= base[RING_BITS-1:3];
        remaining <= held;
        skip_first <= 1'b0;
      end else if (pass_end && first_pass) begin
        first_pass <= 1'b0;
        walk <= WALK_START;
        index <= '0;
        index_bank <= BANKS'(1) << base[2:0];
        row <= base[RING_BITS-1:3];
        remaining <= held;
        skip_first <= 1'b0;
      end else if (pass_end) begin
        walk <= WALK_IDLE;
        busy <= 1'b0;
        early_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      held <= owner_count;
      base <= owner_base;
    end
    if (merge_now) begin
      split <= index_after;
    end
  end

  // the region is freed a cycle after the job ends, which only holds its user's
  // writes a cycle longer, to keep the region update off the walk's step path
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_done <= 1'b0;
      job_drop_event <= 1'b0;
      job_end <= 1'b0;
    end else begin
      job_done <= (job_new && !accept) || finish;
      job_drop_event <= job_new && !accept;
      job_end <= finish;
    end
  end

  // the first word ends its pass when the region or the job's entry holds one word
  // only in a full region can this not be told early, and the walk then decides
  always_comb begin
    fix_seal = 1'b1;
    fix_end = 1'b0;
    if (held == INDEX_BITS'(1)) begin
      fix_end = 1'b1;
    end else if (first_pass) begin
      if (rank_single) begin
        fix_end = 1'b1;
      end else if (rank_leads && held == INDEX_BITS'(REGION_CANDIDATES)) begin
        fix_seal = 1'b0;
      end
    end
  end

  assign fix_now = fix_pending && plan_ready;

  // a word is sealed when the walk finds the next word of its kind, or the pass ends
  assign seal_uci        = open_uci && ((on_word && word_csi2) || pass_end);
  assign seal_data       = open_data && ((on_word && !word_csi2) || pass_end);
  assign allocate_sealed = walk_request && (pass_end || (merged && rank_final));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fix_pending <= 1'b0;
      open_uci <= 1'b0;
      open_data <= 1'b0;
      in_flight <= 1'b0;
    end else begin
      if (early_request && read_grant) begin
        fix_pending <= 1'b1;
      end else if (fix_now) begin
        fix_pending <= 1'b0;
      end

      if (read_grant && word_csi2 && !allocate_sealed) begin
        open_uci <= 1'b1;
      end else if (seal_uci || (fix_now && fix_seal && fix_csi2)) begin
        open_uci <= 1'b0;
      end

      if (read_grant && !word_csi2 && !allocate_sealed) begin
        open_data <= 1'b1;
      end else if (seal_data || (fix_now && fix_seal && !fix_csi2)) begin
        open_data <= 1'b0;
      end

      in_flight <= read_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (early_request && read_grant) begin
      fix_entry <= allocate_entry;
      fix_csi2 <= first_pass;
    end
    if (read_grant && word_csi2) begin
      open_uci_entry <= allocate_entry;
    end
    if (read_grant && !word_csi2) begin
      open_data_entry <= allocate_entry;
    end
    if (read_grant) begin
      in_flight_entry <= allocate_entry;
      in_flight_bank <= index_bank;
    end
  end

  uci_symbol_plan u_plan (
    .clk          (clk),
    .rst_n        (rst_n),
    .active_place (active_place),
    .capture      (job_new),
    .user         (owner),
    .rank         (rank),
    .clear        (finish),
    .restart      (restart),
    .take         (load),
    .ready        (plan_ready),
    .first_symbol (first_symbol),
    .rank_leads   (rank_leads),
    .rank_single  (rank_single),
    .next_valid   (next_valid),
    .next_end     (next_end),
    .next_symbol  (next_symbol),
    .next_count   (next_count),
    .next_stride  (next_stride),
    .next_active  (next_active),
    .next_single  (next_single),
    .next_closing (next_closing)
  );

  uci_read_select u_select (
    .clk          (clk),
    .rst_n        (rst_n),
    .step         (walk_step),
    .load_on_step (load_on_step),
    .load_on_hold (load_on_hold),
    .load_symbol  (next_symbol),
    .load_count   (next_count),
    .load_stride  (next_stride),
    .load_active  (next_active),
    .load_single  (next_single),
    .load_closing (next_closing),
    .first_pass   (first_pass),
    .fail         (fail),
    .rank         (rank),
    .candidate    (candidate),
    .pass_word    (pass_word),
    .symbol       (symbol),
    .ordinal      (ordinal),
    .symbol_done  (symbol_done),
    .rank_final   (rank_final),
    .own          (own)
  );

  uci_read_buffer u_buffer (
    .clk              (clk),
    .rst_n            (rst_n),
    .allocate         (read_grant),
    .allocate_csi2    (word_csi2),
    .allocate_symbol  (symbol),
    .allocate_ordinal (early_request ? '0 : ordinal),
    .allocate_user    (owner),
    .allocate_slot    (slot),
    .allocate_urgent  (urgent),
    .allocate_sealed  (allocate_sealed),
    .allocate_end     (allocate_sealed),
    .allocate_spare   (spare_clear),
    .allocate_blank   (word_csi2 && (entry_one || entry_two)),
    .allocate_y       (word_csi2 && entry_one),
    .allocate_entry   (allocate_entry),
    .space            (space),
    .capture          (in_flight),
    .capture_entry    (in_flight_entry),
    .capture_bank     (in_flight_bank),
    .read_data        (read_data),
    .seal_uci         (seal_uci),
    .seal_uci_entry   (open_uci_entry),
    .seal_uci_end     (!(on_word && word_csi2)),
    .seal_data        (seal_data),
    .seal_data_entry  (open_data_entry),
    .seal_data_end    (!(on_word && !word_csi2)),
    .fix              (fix_now),
    .fix_entry        (fix_entry),
    .fix_symbol       (first_symbol),
    .fix_seal         (fix_seal),
    .fix_end          (fix_end),
    .ro_valid         (ro_valid),
    .ro_ready         (ro_ready),
    .ro_csi2          (ro_csi2),
    .ro_data          (ro_data),
    .ro_user          (ro_user),
    .ro_symbol        (ro_symbol),
    .ro_ordinal       (ro_ordinal),
    .ro_slot          (ro_slot),
    .ro_urgent        (ro_urgent),
    .ro_end           (ro_end)
  );

endmodule
