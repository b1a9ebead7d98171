module uci_slice
  import uci_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic scan_in,
  output logic scan_out,

  // north: words from the crossbar
  input  logic                   in_valid,
  input  logic [WORD_BITS-1:0]   in_data,
  input  logic [LOCAL_BITS-1:0]  in_user,
  input  logic [SYMBOL_BITS-1:0] in_symbol,
  input  logic [SC_BITS-1:0]     in_subcarrier,
  input  logic                   in_last,
  output logic                   in_credit,

  // part-2 jobs
  input  logic                   job_valid,
  input  logic [LOCAL_BITS-1:0]  job_user,
  input  logic [1:0]             job_rank,
  input  logic [SLOT_BITS-1:0]   job_slot,
  input  logic                   job_urgent,
  input  logic                   job_fail,
  input  logic [USERS_PER_SLICE-1:0] job_claimed,
  output logic                   job_done,
  output logic [USERS_PER_SLICE-1:0]           job_held,
  output logic [USERS_PER_SLICE-1:0]           job_complete,
  output logic [SLOT_BITS*USERS_PER_SLICE-1:0] job_slot_held,

  // configuration bus
  input  logic                     cfg_valid,
  input  logic                     cfg_write,
  input  logic [CFG_ADDR_BITS-1:0] cfg_addr,
  input  logic [31:0]              cfg_wdata,
  output logic                     cfg_ack,
  output logic [31:0]              cfg_rdata,

  // south: data stream
  output logic                    dat_valid,
  input  logic                    dat_ready,
  output logic [WORD_BITS-1:0]    dat_data,
  output logic [DAT_TAG_BITS-1:0] dat_tag,

  // south: UCI stream
  output logic                    uci_valid,
  input  logic                    uci_ready,
  output logic [WORD_BITS-1:0]    uci_data,
  output logic [UCI_TAG_BITS-1:0] uci_tag,
  output logic                    uci_priority
);

  // input buffer
  logic                   head_valid;
  logic [WORD_BITS-1:0]   head_data;
  logic [LOCAL_BITS-1:0]  head_user;
  logic [SYMBOL_BITS-1:0] head_symbol;
  logic [SC_BITS-1:0]     head_subcarrier;
  logic                   head_last;
  logic                   pop;
  logic                   room;

  // configuration
  logic                                 edge_valid;
  logic                                 edge_write;
  logic [CFG_ADDR_BITS-1:0]             edge_addr;
  logic [31:0]                          edge_wdata;
  logic                                 config_write;
  logic [LOCAL_BITS-1:0]                access_user;
  logic [31:0]                          selected_word [9];
  logic [COUNT_BITS*RANKS-1:0]          selected_csi2_count;
  logic                                 sizer_start;
  logic                                 sizer_done;
  logic                                 sized_configured;
  logic [3:0]                           sized_qm;
  placement_t                           sized_place;
  logic [SC_BITS-1:0]                   sized_last_subcarrier;
  logic [30:0]                          sized_x2;
  logic [COUNT_BITS*RANKS-1:0]          sized_csi2_count;
  logic [USERS_PER_SLICE-1:0]           slot_start;
  logic [USERS_PER_SLICE-1:0]           slot_opened;
  logic [USERS_PER_SLICE-1:0]           opening;
  logic [USERS_PER_SLICE-1:0]           opening_more;
  logic                                 write_waits;
  logic [USERS_PER_SLICE-1:0]           next_configured;
  logic [4*USERS_PER_SLICE-1:0]         next_qm;
  placement_t [USERS_PER_SLICE-1:0]     next_place;
  logic [SC_BITS*USERS_PER_SLICE-1:0]   next_last_subcarrier;
  logic [31*USERS_PER_SLICE-1:0]        next_x2;
  logic [USERS_PER_SLICE-1:0]           active_configured;
  logic [4*USERS_PER_SLICE-1:0]         active_qm;
  logic [RANKS*USERS_PER_SLICE-1:0]     active_csi2_one;
  logic [RANKS*USERS_PER_SLICE-1:0]     active_csi2_two;
  logic [RANKS*USERS_PER_SLICE-1:0]     previous_csi2_one;
  logic [RANKS*USERS_PER_SLICE-1:0]     previous_csi2_two;
  logic [4*USERS_PER_SLICE-1:0]         previous_qm;
  placement_t [USERS_PER_SLICE-1:0]     previous_place;
  placement_t [USERS_PER_SLICE-1:0]     active_place;
  logic [SC_BITS*USERS_PER_SLICE-1:0]   active_last_subcarrier;

  // classified stage
  logic [USERS_PER_SLICE-1:0] user_open;
  logic [USERS_PER_SLICE-1:0] user_step;
  logic                       placeholder_one;
  logic                       placeholder_two;
  logic                       s1_valid;
  logic [LOCAL_BITS-1:0]      s1_user;
  logic [SYMBOL_BITS-1:0]     s1_symbol;
  logic [SC_BITS-1:0]         s1_subcarrier;
  logic                       s1_last;
  logic                       s1_first;
  logic [SLOT_BITS-1:0]       s1_slot;
  logic                       s1_bad;
  logic                       s1_region_last;
  logic                       s1_to_uci;
  logic                       s1_csi1;
  logic                       s1_to_data;
  logic                       s1_write;
  logic                       s1_erase;
  logic [WORD_BITS-1:0]       s1_llrs;
  logic                       tag_error;
  logic                       unconfigured_drop;
  logic                       overflow_event;
  logic [LOCAL_BITS-1:0]      overflow_user;

  // store interface
  logic                    fe_valid;
  logic                    fe_ready;
  logic [LOCAL_BITS-1:0]   fe_user;
  logic                    fe_first;
  logic [SLOT_BITS-1:0]    fe_slot;
  logic                    fe_last;
  logic                    fe_bad;
  logic                    fe_write;
  logic [WORD_BITS-1:0]    fe_data;
  logic                    ro_valid;
  logic                    ro_ready;
  logic                    ro_csi2;
  logic [WORD_BITS-1:0]    ro_data;
  logic [LOCAL_BITS-1:0]   ro_user;
  logic [SYMBOL_BITS-1:0]  ro_symbol;
  logic [SC_BITS-1:0]      ro_ordinal;
  logic [SLOT_BITS-1:0]    ro_slot;
  logic                    ro_urgent;
  logic                    ro_end;
  logic [INDEX_BITS*USERS_PER_SLICE-1:0] held_count;
  logic                    discard_event;
  logic                    job_drop_event;

  // direct words
  logic                    direct_data_valid;
  logic                    direct_data_ready;
  logic                    direct_uci_valid;
  logic                    direct_uci_ready;
  logic                    word_csi1;
  logic [LOCAL_BITS-1:0]   word_user;
  logic [SYMBOL_BITS-1:0]  word_symbol;
  logic [SC_BITS-1:0]      word_subcarrier;
  logic                    word_last;
  logic [SLOT_BITS-1:0]    word_slot;
  logic [WORD_BITS-1:0]    word_llrs;
  logic                    held_data_ready;
  logic                    held_uci_ready;

  // scan chains are stitched in the layout
  assign scan_out = 1'b0;

  // configuration bus, registered at the edge before it fans out
  uci_pipe #(
    .WIDTH (1 + CFG_ADDR_BITS + 32)
  ) u_cfg_edge (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (cfg_valid),
    .in_data   ({cfg_write, cfg_addr, cfg_wdata}),
    .out_valid (edge_valid),
    .out_data  ({edge_write, edge_addr, edge_wdata})
  );

  uci_input_buffer u_input_buffer (
    .clk             (clk),
    .rst_n           (rst_n),
    .in_valid        (in_valid),
    .in_data         (in_data),
    .in_user         (in_user),
    .in_symbol       (in_symbol),
    .in_subcarrier   (in_subcarrier),
    .in_last         (in_last),
    .in_credit       (in_credit),
    .head_valid      (head_valid),
    .head_data       (head_data),
    .head_user       (head_user),
    .head_symbol     (head_symbol),
    .head_subcarrier (head_subcarrier),
    .head_last       (head_last),
    .pop             (pop)
  );

  uci_classifier u_classifier (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .head_valid             (head_valid),
    .head_user              (head_user),
    .head_symbol            (head_symbol),
    .head_subcarrier        (head_subcarrier),
    .head_last              (head_last),
    .room                   (room),
    .pop                    (pop),
    .active_place           (active_place),
    .active_last_subcarrier (active_last_subcarrier),
    .active_configured      (active_configured),
    .next_place             (next_place),
    .next_last_subcarrier   (next_last_subcarrier),
    .next_configured        (next_configured),
    .slot_start             (slot_start),
    .slot_opened            (slot_opened),
    .sized                  (sizer_done),
    .sized_user             (access_user),
    .sized_csi1_size        (selected_word[4][17:16]),
    .sized_payload          ({selected_word[8][26:16], selected_word[8][10:0], selected_word[7][26:16], selected_word[7][10:0]}),
    .active_csi2_one        (active_csi2_one),
    .active_csi2_two        (active_csi2_two),
    .previous_csi2_one      (previous_csi2_one),
    .previous_csi2_two      (previous_csi2_two),
    .user_open              (user_open),
    .user_step              (user_step),
    .placeholder_one        (placeholder_one),
    .placeholder_two        (placeholder_two),
    .s1_valid               (s1_valid),
    .s1_user                (s1_user),
    .s1_symbol              (s1_symbol),
    .s1_subcarrier          (s1_subcarrier),
    .s1_last                (s1_last),
    .s1_region_last         (s1_region_last),
    .s1_first               (s1_first),
    .s1_slot                (s1_slot),
    .s1_bad                 (s1_bad),
    .s1_to_uci              (s1_to_uci),
    .s1_csi1                (s1_csi1),
    .s1_to_data             (s1_to_data),
    .s1_write               (s1_write),
    .s1_erase               (s1_erase),
    .tag_error              (tag_error),
    .unconfigured_drop      (unconfigured_drop),
    .overflow_event         (overflow_event),
    .overflow_user          (overflow_user)
  );

  uci_descrambler u_descrambler (
    .clk             (clk),
    .rst_n           (rst_n),
    .user_open       (user_open),
    .user_step       (user_step),
    .active_qm       (active_qm),
    .next_qm         (next_qm),
    .next_x2         (next_x2),
    .head_user       (head_user),
    .head_data       (head_data),
    .placeholder_one (placeholder_one),
    .placeholder_two (placeholder_two),
    .s1_write        (s1_write),
    .s1_erase        (s1_erase),
    .s1_llrs         (s1_llrs)
  );

  uci_dispatch_queue u_dispatch (
    .clk             (clk),
    .rst_n           (rst_n),
    .s1_valid        (s1_valid),
    .s1_user         (s1_user),
    .s1_symbol       (s1_symbol),
    .s1_subcarrier   (s1_subcarrier),
    .s1_last         (s1_last),
    .s1_region_last  (s1_region_last),
    .s1_first        (s1_first),
    .s1_slot         (s1_slot),
    .s1_bad          (s1_bad),
    .s1_to_uci       (s1_to_uci),
    .s1_csi1         (s1_csi1),
    .s1_to_data      (s1_to_data),
    .s1_write        (s1_write),
    .s1_erase        (s1_erase),
    .s1_llrs         (s1_llrs),
    .room            (room),
    .fe_valid        (fe_valid),
    .fe_ready        (fe_ready),
    .fe_user         (fe_user),
    .fe_first        (fe_first),
    .fe_slot         (fe_slot),
    .fe_last         (fe_last),
    .fe_bad          (fe_bad),
    .fe_write        (fe_write),
    .fe_data         (fe_data),
    .data_valid      (direct_data_valid),
    .data_ready      (direct_data_ready),
    .uci_valid       (direct_uci_valid),
    .uci_ready       (direct_uci_ready),
    .word_csi1       (word_csi1),
    .word_user       (word_user),
    .word_symbol     (word_symbol),
    .word_subcarrier (word_subcarrier),
    .word_last       (word_last),
    .word_slot       (word_slot),
    .word_llrs       (word_llrs)
  );

  // slot starts on their way to the store
  // the active configuration changes when the first word is classified, some cycles before the
  // store sees it, so a region behind it is read with the previous configuration from that edge
  // on. A slot of one RE lets a second start follow before the first reaches the store, so each
  // user counts its starts in flight.
  logic [USERS_PER_SLICE-1:0][2:0] opening_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      opening_count <= '0;
    end else begin
      for (int u = 0; u < USERS_PER_SLICE; u++) begin
        opening_count[u] <= opening_count[u] + 3'(slot_opened[u])
                          - 3'(fe_valid && fe_ready && fe_first && fe_user == LOCAL_BITS'(u));
      end
    end
  end

  always_comb begin
    for (int u = 0; u < USERS_PER_SLICE; u++) begin
      opening[u] = opening_count[u] != '0;
      opening_more[u] = opening_count[u] > 3'd1;
    end
  end

  // claims of the scheduler, registered at the north edge
  logic [USERS_PER_SLICE-1:0] claimed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      claimed <= '0;
    end else begin
      claimed <= job_claimed;
    end
  end

  uci_store u_store (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .fe_valid       (fe_valid),
    .fe_ready       (fe_ready),
    .fe_user        (fe_user),
    .fe_first       (fe_first),
    .fe_slot        (fe_slot),
    .fe_last        (fe_last),
    .fe_bad         (fe_bad),
    .fe_write       (fe_write),
    .fe_data        (fe_data),
    .fe_opening     (opening),
    .fe_opening_more (opening_more),
    .active_place   (active_place),
    .active_qm      (active_qm),
    .active_csi2_one (active_csi2_one),
    .active_csi2_two (active_csi2_two),
    .previous_place  (previous_place),
    .previous_qm     (previous_qm),
    .previous_csi2_one (previous_csi2_one),
    .previous_csi2_two (previous_csi2_two),
    .job_valid      (job_valid),
    .job_user       (job_user),
    .job_rank       (job_rank),
    .job_slot       (job_slot),
    .job_urgent     (job_urgent),
    .job_fail       (job_fail),
    .job_claimed    (claimed),
    .job_done       (job_done),
    .job_held       (job_held),
    .job_complete   (job_complete),
    .job_slot_held  (job_slot_held),
    .ro_valid       (ro_valid),
    .ro_ready       (ro_ready),
    .ro_csi2        (ro_csi2),
    .ro_data        (ro_data),
    .ro_user        (ro_user),
    .ro_symbol      (ro_symbol),
    .ro_ordinal     (ro_ordinal),
    .ro_slot        (ro_slot),
    .ro_urgent      (ro_urgent),
    .ro_end         (ro_end),
    .held_count     (held_count),
    .discard_event  (discard_event),
    .job_drop_event (job_drop_event),
    .write_waits    (write_waits)
  );

  // held words go to the UCI FIFO or the data output by kind
  assign ro_ready = ro_csi2 ? held_uci_ready : held_data_ready;

  uci_data_output u_data_output (
    .clk               (clk),
    .rst_n             (rst_n),
    .direct_valid      (direct_data_valid),
    .direct_ready      (direct_data_ready),
    .direct_user       (word_user),
    .direct_symbol     (word_symbol),
    .direct_subcarrier (word_subcarrier),
    .direct_last       (word_last),
    .direct_llrs       (word_llrs),
    .held_valid        (ro_valid && !ro_csi2),
    .held_ready        (held_data_ready),
    .held_user         (ro_user),
    .held_symbol       (ro_symbol),
    .held_ordinal      (ro_ordinal),
    .held_end          (ro_end),
    .held_llrs         (ro_data),
    .dat_valid         (dat_valid),
    .dat_ready         (dat_ready),
    .dat_data          (dat_data),
    .dat_tag           (dat_tag)
  );

  uci_uci_fifo u_uci_fifo (
    .clk               (clk),
    .rst_n             (rst_n),
    .held_valid        (ro_valid && ro_csi2),
    .write_waiting     (write_waits),
    .held_ready        (held_uci_ready),
    .held_user         (ro_user),
    .held_symbol       (ro_symbol),
    .held_ordinal      (ro_ordinal),
    .held_slot         (ro_slot),
    .held_urgent       (ro_urgent),
    .held_end          (ro_end),
    .held_llrs         (ro_data),
    .direct_valid      (direct_uci_valid),
    .direct_ready      (direct_uci_ready),
    .direct_csi1       (word_csi1),
    .direct_user       (word_user),
    .direct_symbol     (word_symbol),
    .direct_subcarrier (word_subcarrier),
    .direct_slot       (word_slot),
    .direct_last       (word_last),
    .direct_llrs       (word_llrs),
    .uci_valid         (uci_valid),
    .uci_ready         (uci_ready),
    .uci_data          (uci_data),
    .uci_tag           (uci_tag),
    .uci_priority      (uci_priority)
  );

  uci_user_config u_user_config (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .scan_en                (scan_en),
    .write                  (config_write),
    .write_user             (access_user),
    .write_word             (edge_addr[3:0]),
    .write_data             (edge_wdata),
    .select_user            (access_user),
    .selected_word          (selected_word),
    .sized                  (sizer_done),
    .sized_user             (access_user),
    .sized_configured       (sized_configured),
    .sized_qm               (sized_qm),
    .sized_place            (sized_place),
    .sized_last_subcarrier  (sized_last_subcarrier),
    .sized_x2               (sized_x2),
    .sized_csi2_count       (sized_csi2_count),
    .slot_start             (slot_start),
    .next_configured        (next_configured),
    .next_qm                (next_qm),
    .next_place             (next_place),
    .next_last_subcarrier   (next_last_subcarrier),
    .next_x2                (next_x2),
    .selected_csi2_count    (selected_csi2_count),
    .active_configured      (active_configured),
    .active_qm              (active_qm),
    .active_place           (active_place),
    .active_last_subcarrier (active_last_subcarrier),
    .previous_qm            (previous_qm),
    .previous_place         (previous_place)
  );

  uci_sizer u_sizer (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .start                  (sizer_start),
    .done                   (sizer_done),
    .configured             (selected_word[0][0]),
    .qm                     (selected_word[0][4:1]),
    .prb                    (selected_word[0][13:5]),
    .first_symbol           (selected_word[0][17:14]),
    .last_symbol            (selected_word[0][21:18]),
    .ack_size               (selected_word[0][23:22]),
    .dmrs_symbols           (selected_word[1][13:0]),
    .rnti                   (selected_word[2][15:0]),
    .scramble_id            (selected_word[2][25:16]),
    .ack_count              (selected_word[3][12:0]),
    .reserved_count         (selected_word[3][28:16]),
    .csi1_count             (selected_word[4][12:0]),
    .scale                  (selected_word[5][23:0]),
    .cap                    (selected_word[6][12:0]),
    .rank_valid             (selected_word[6][19:16]),
    .payload                ({selected_word[8][26:16], selected_word[8][10:0], selected_word[7][26:16], selected_word[7][10:0]}),
    .result_configured      (sized_configured),
    .result_qm              (sized_qm),
    .result_place           (sized_place),
    .result_last_subcarrier (sized_last_subcarrier),
    .result_x2              (sized_x2),
    .result_csi2_count      (sized_csi2_count)
  );

  uci_slice_registers u_registers (
    .clk                 (clk),
    .rst_n               (rst_n),
    .cfg_valid           (edge_valid),
    .cfg_write           (edge_write),
    .cfg_addr            (edge_addr),
    .cfg_wdata           (edge_wdata),
    .cfg_ack             (cfg_ack),
    .cfg_rdata           (cfg_rdata),
    .config_write        (config_write),
    .access_user         (access_user),
    .selected_word       (selected_word),
    .selected_csi2_count (selected_csi2_count),
    .sizer_start         (sizer_start),
    .sizer_done          (sizer_done),
    .job_held            (job_held),
    .job_complete        (job_complete),
    .job_slot_held       (job_slot_held),
    .held_count          (held_count),
    .tag_error           (tag_error),
    .unconfigured_drop   (unconfigured_drop),
    .discard_event       (discard_event),
    .job_drop_event      (job_drop_event),
    .overflow_event      (overflow_event),
    .overflow_user       (overflow_user)
  );

endmodule
