module uci_top
  import uci_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,

  input  logic [STREAMS-1:0]               llr_valid,
  output logic [STREAMS-1:0]               llr_ready,
  input  logic [STREAMS*WORD_BITS-1:0]     llr_data,
  input  logic [STREAMS*USER_BITS-1:0]     llr_user,
  input  logic [STREAMS*SYMBOL_BITS-1:0]   llr_symbol,
  input  logic [STREAMS*SC_BITS-1:0]       llr_subcarrier,
  input  logic [STREAMS-1:0]               llr_last,

  input  logic                             part1_valid,
  output logic                             part1_ready,
  input  logic [31:0]                      part1_data,

  output logic [SLICES-1:0]                dat_valid,
  input  logic [SLICES-1:0]                dat_ready,
  output logic [SLICES*WORD_BITS-1:0]      dat_data,
  output logic [SLICES*DAT_TAG_BITS-1:0]   dat_tag,

  output logic [1:0]                       uci_valid,
  input  logic [1:0]                       uci_ready,
  output logic [2*WORD_BITS-1:0]           uci_data,
  output logic [2*UCI_TAG_BITS-1:0]        uci_tag,

  input  logic                             apb_pclk,
  input  logic                             apb_presetn,
  input  logic                             apb_psel,
  input  logic                             apb_penable,
  input  logic                             apb_pwrite,
  input  logic [15:0]                      apb_paddr,
  input  logic [31:0]                      apb_pwdata,
  output logic [31:0]                      apb_prdata,
  output logic                             apb_pready,
  output logic                             apb_pslverr,

  input  logic                             scan_en,
  input  logic                             scan_in,
  output logic                             scan_out
);

  // slice bus word: last, subcarrier, symbol, local user, llrs
  localparam int BUS_BITS = WORD_BITS + LOCAL_BITS + SYMBOL_BITS + SC_BITS + 1;
  localparam int DAT_HIGH = DAT_TAG_BITS - SLICE_BITS;
  localparam int HEAD_BITS = SLICE_BITS + BUS_BITS;

  // resets
  // one chain of four stages for each slice, one for the top's stages beside each slice, and one
  // for each of the top's central units: the configuration master with the core registers, the
  // input stages and the crossbar's centre (north), the scheduler (south), and each uci merge.
  // All are released in the same cycle, and each chain ends beside what it resets, so that no
  // reset net spans the row.
  localparam int CENTRAL = 2 * SLICES;
  localparam int RESETS = 2 * SLICES + 4;

  logic [RESETS-1:0] core_rst_n;
  logic [SLICES-1:0] edge_rst_n;
  logic              top_rst_n;
  logic              scheduler_rst_n;
  logic [1:0]        merge_rst_n;
  logic              apb_rst_n;

  uci_reset_sync #(
    .STAGES  (4),
    .OUTPUTS (RESETS)
  ) u_core_reset (
    .clk     (clk),
    .raw_n   (rst_n),
    .scan_en (scan_en),
    .rst_n   (core_rst_n)
  );

  assign edge_rst_n = core_rst_n[CENTRAL-1:SLICES];
  assign top_rst_n = core_rst_n[CENTRAL];
  assign scheduler_rst_n = core_rst_n[CENTRAL+1];
  assign merge_rst_n = core_rst_n[CENTRAL+3:CENTRAL+2];

  uci_reset_sync u_apb_reset (
    .clk     (apb_pclk),
    .raw_n   (apb_presetn),
    .scan_en (scan_en),
    .rst_n   (apb_rst_n)
  );

  // apb slave and the core side of the handshake
  logic        core_request;
  logic [13:0] core_address;
  logic [31:0] core_wdata;
  logic        core_write;
  logic        core_ack;
  logic [31:0] core_rdata;
  logic        core_closed;

  uci_apb_slave u_apb (
    .clk          (apb_pclk),
    .rst_n        (apb_rst_n),
    .psel         (apb_psel),
    .penable      (apb_penable),
    .pwrite       (apb_pwrite),
    .paddr        (apb_paddr),
    .pwdata       (apb_pwdata),
    .prdata       (apb_prdata),
    .pready       (apb_pready),
    .pslverr      (apb_pslverr),
    .core_request (core_request),
    .core_address (core_address),
    .core_wdata   (core_wdata),
    .core_write   (core_write),
    .core_ack     (core_ack),
    .core_rdata   (core_rdata),
    .core_closed  (core_closed)
  );

  logic                            local_access;
  logic                            local_write;
  logic [2:0]                      local_index;
  logic [31:0]                     local_wdata;
  logic [31:0]                     local_rdata;
  logic [SLICES-1:0]               cfg_valid;
  logic [SLICES-1:0]               cfg_write;
  logic [SLICES*CFG_ADDR_BITS-1:0] cfg_addr;
  logic [SLICES*32-1:0]            cfg_wdata;
  logic [SLICES-1:0]               cfg_ack;
  logic [SLICES*32-1:0]            cfg_rdata;

  uci_config_master u_config (
    .clk          (clk),
    .rst_n        (top_rst_n),
    .slice_rst_n  (edge_rst_n),
    .apb_request  (core_request),
    .apb_address  (core_address),
    .apb_wdata    (core_wdata),
    .apb_write    (core_write),
    .core_ack     (core_ack),
    .core_rdata   (core_rdata),
    .core_closed  (core_closed),
    .local_access (local_access),
    .local_write  (local_write),
    .local_index  (local_index),
    .local_wdata  (local_wdata),
    .local_rdata  (local_rdata),
    .cfg_valid    (cfg_valid),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata)
  );

  // core registers
  logic                 enable;
  logic [TIME_BITS-1:0] urgent_threshold;
  logic [TIME_BITS-1:0] timebase;
  logic [5:0]           entry_count;
  logic                 dropped_event;
  logic                 duplicate_event;
  logic                 stale_event;

  uci_core_registers u_registers (
    .clk              (clk),
    .rst_n            (top_rst_n),
    .access           (local_access),
    .write            (local_write),
    .index            (local_index),
    .wdata            (local_wdata),
    .rdata            (local_rdata),
    .timebase         (timebase),
    .entry_count      (entry_count),
    .dropped_event    (dropped_event),
    .duplicate_event  (duplicate_event),
    .stale_event      (stale_event),
    .enable           (enable),
    .urgent_threshold (urgent_threshold)
  );

  // llr input stages
  logic [STREAMS-1:0]          head_valid;
  logic [STREAMS*SLICE_BITS-1:0] head_slice;
  logic [STREAMS*BUS_BITS-1:0] head_word;
  logic [STREAMS-1:0]          head_pop;

  for (genvar t = 0; t < STREAMS; t++) begin : stream
    logic [USER_BITS-1:0] user;

    assign user = llr_user[t*USER_BITS +: USER_BITS];

    uci_port_stage #(
      .WIDTH (HEAD_BITS)
    ) u_input (
      .clk       (clk),
      .rst_n     (top_rst_n),
      .accept    (enable),
      .in_valid  (llr_valid[t]),
      .in_ready  (llr_ready[t]),
      .in_data   ({user[SLICE_BITS-1:0],
                   llr_last[t],
                   llr_subcarrier[t*SC_BITS +: SC_BITS],
                   llr_symbol[t*SYMBOL_BITS +: SYMBOL_BITS],
                   user[USER_BITS-1:SLICE_BITS],
                   llr_data[t*WORD_BITS +: WORD_BITS]}),
      .out_valid (head_valid[t]),
      .out_ready (head_pop[t]),
      .out_data  ({head_slice[t*SLICE_BITS +: SLICE_BITS], head_word[t*BUS_BITS +: BUS_BITS]})
    );
  end

  // crossbar
  logic [SLICES-1:0]          bus_valid;
  logic [SLICES*BUS_BITS-1:0] bus_word;
  logic [SLICES-1:0]          in_credit;

  uci_crossbar #(
    .BUS_BITS (BUS_BITS)
  ) u_crossbar (
    .clk          (clk),
    .rst_n        (top_rst_n),
    .slice_rst_n  (edge_rst_n),
    .head_valid   (head_valid),
    .head_slice   (head_slice),
    .head_word    (head_word),
    .head_pop     (head_pop),
    .bus_valid    (bus_valid),
    .bus_word     (bus_word),
    .slice_credit (in_credit)
  );

  // scheduler
  logic [SLICES-1:0]                           job_valid;
  logic [SLICES*LOCAL_BITS-1:0]                job_user;
  logic [SLICES*2-1:0]                         job_rank;
  logic [SLICES*SLOT_BITS-1:0]                 job_slot;
  logic [SLICES-1:0]                           job_urgent;
  logic [SLICES-1:0]                           job_fail;
  logic [SLICES*USERS_PER_SLICE-1:0]           job_claimed;
  logic [SLICES-1:0]                           job_done;
  logic [SLICES*USERS_PER_SLICE-1:0]           job_held;
  logic [SLICES*USERS_PER_SLICE-1:0]           job_complete;
  logic [SLICES*USERS_PER_SLICE*SLOT_BITS-1:0] job_slot_held;

  uci_scheduler u_scheduler (
    .clk              (clk),
    .rst_n            (scheduler_rst_n),
    .slice_rst_n      (edge_rst_n),
    .enable           (enable),
    .urgent_threshold (urgent_threshold),
    .part1_valid      (part1_valid),
    .part1_ready      (part1_ready),
    .part1_data       (part1_data),
    .slice_done       (job_done),
    .slice_held       (job_held),
    .slice_complete   (job_complete),
    .slice_slot       (job_slot_held),
    .job_valid        (job_valid),
    .job_user         (job_user),
    .job_rank         (job_rank),
    .job_slot         (job_slot),
    .job_urgent       (job_urgent),
    .job_fail         (job_fail),
    .job_claimed      (job_claimed),
    .timebase         (timebase),
    .entry_count      (entry_count),
    .dropped_event    (dropped_event),
    .duplicate_event  (duplicate_event),
    .stale_event      (stale_event)
  );

  // slices
  logic [SLICES:0]                   scan_chain;
  logic [SLICES-1:0]                 slice_dat_valid;
  logic [SLICES-1:0]                 slice_dat_ready;
  logic [SLICES*WORD_BITS-1:0]       slice_dat_data;
  logic [SLICES*DAT_TAG_BITS-1:0]    slice_dat_tag;
  logic [SLICES-1:0]                 slice_uci_valid;
  logic [SLICES-1:0]                 slice_uci_ready;
  logic [SLICES*WORD_BITS-1:0]       slice_uci_data;
  logic [SLICES*UCI_TAG_BITS-1:0]    slice_uci_tag;
  logic [SLICES-1:0]                 slice_uci_priority;

  assign scan_chain[0] = scan_in;
  assign scan_out = scan_chain[SLICES];

  for (genvar s = 0; s < SLICES; s++) begin : slice
    logic [BUS_BITS-1:0] word;

    assign word = bus_word[s*BUS_BITS +: BUS_BITS];

    uci_slice u_slice (
      .clk           (clk),
      .rst_n         (core_rst_n[s]),
      .scan_en       (scan_en),
      .scan_in       (scan_chain[s]),
      .scan_out      (scan_chain[s+1]),
      .in_valid      (bus_valid[s]),
      .in_data       (word[WORD_BITS-1:0]),
      .in_user       (word[WORD_BITS +: LOCAL_BITS]),
      .in_symbol     (word[WORD_BITS+LOCAL_BITS +: SYMBOL_BITS]),
      .in_subcarrier (word[WORD_BITS+LOCAL_BITS+SYMBOL_BITS +: SC_BITS]),
      .in_last       (word[BUS_BITS-1]),
      .in_credit     (in_credit[s]),
      .job_valid     (job_valid[s]),
      .job_user      (job_user[s*LOCAL_BITS +: LOCAL_BITS]),
      .job_rank      (job_rank[s*2 +: 2]),
      .job_slot      (job_slot[s*SLOT_BITS +: SLOT_BITS]),
      .job_urgent    (job_urgent[s]),
      .job_fail      (job_fail[s]),
      .job_claimed   (job_claimed[s*USERS_PER_SLICE +: USERS_PER_SLICE]),
      .job_done      (job_done[s]),
      .job_held      (job_held[s*USERS_PER_SLICE +: USERS_PER_SLICE]),
      .job_complete  (job_complete[s*USERS_PER_SLICE +: USERS_PER_SLICE]),
      .job_slot_held (job_slot_held[s*USERS_PER_SLICE*SLOT_BITS +: USERS_PER_SLICE*SLOT_BITS]),
      .cfg_valid     (cfg_valid[s]),
      .cfg_write     (cfg_write[s]),
      .cfg_addr      (cfg_addr[s*CFG_ADDR_BITS +: CFG_ADDR_BITS]),
      .cfg_wdata     (cfg_wdata[s*32 +: 32]),
      .cfg_ack       (cfg_ack[s]),
      .cfg_rdata     (cfg_rdata[s*32 +: 32]),
      .dat_valid     (slice_dat_valid[s]),
      .dat_ready     (slice_dat_ready[s]),
      .dat_data      (slice_dat_data[s*WORD_BITS +: WORD_BITS]),
      .dat_tag       (slice_dat_tag[s*DAT_TAG_BITS +: DAT_TAG_BITS]),
      .uci_valid     (slice_uci_valid[s]),
      .uci_ready     (slice_uci_ready[s]),
      .uci_data      (slice_uci_data[s*WORD_BITS +: WORD_BITS]),
      .uci_tag       (slice_uci_tag[s*UCI_TAG_BITS +: UCI_TAG_BITS]),
      .uci_priority  (slice_uci_priority[s])
    );

    // data port, user bits 2:0 carry the slice number
    logic [DAT_HIGH-1:0] tag_high;

    uci_port_stage #(
      .WIDTH (WORD_BITS + DAT_HIGH)
    ) u_data_port (
      .clk       (clk),
      .rst_n     (edge_rst_n[s]),
      .accept    (1'b1),
      .in_valid  (slice_dat_valid[s]),
      .in_ready  (slice_dat_ready[s]),
      .in_data   ({slice_dat_tag[s*DAT_TAG_BITS+SLICE_BITS +: DAT_HIGH], slice_dat_data[s*WORD_BITS +: WORD_BITS]}),
      .out_valid (dat_valid[s]),
      .out_ready (dat_ready[s]),
      .out_data  ({tag_high, dat_data[s*WORD_BITS +: WORD_BITS]})
    );

    assign dat_tag[s*DAT_TAG_BITS +: DAT_TAG_BITS] = {tag_high, SLICE_BITS'(s)};
  end

  // uci merges, slices 0 to 3 and 4 to 7
  for (genvar m = 0; m < 2; m++) begin : merge
    localparam int FIRST = m * SLICES / 2;

    uci_uci_merge #(
      .FIRST_SLICE (FIRST)
    ) u_merge (
      .clk         (clk),
      .rst_n       (merge_rst_n[m]),
      .slice_valid (slice_uci_valid[FIRST +: SLICES/2]),
      .slice_ready (slice_uci_ready[FIRST +: SLICES/2]),
      .slice_data  (slice_uci_data[FIRST*WORD_BITS +: SLICES/2*WORD_BITS]),
      .slice_tag   (slice_uci_tag[FIRST*UCI_TAG_BITS +: SLICES/2*UCI_TAG_BITS]),
      .slice_priority (slice_uci_priority[FIRST +: SLICES/2]),
      .out_valid   (uci_valid[m]),
      .out_ready   (uci_ready[m]),
      .out_data    (uci_data[m*WORD_BITS +: WORD_BITS]),
      .out_tag     (uci_tag[m*UCI_TAG_BITS +: UCI_TAG_BITS])
    );
  end

endmodule
