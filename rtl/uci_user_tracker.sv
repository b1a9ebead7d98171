module uci_user_tracker
  import uci_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // configuration: the next one applies to the first word of a slot
  input  placement_t         active_place,
  input  logic [SC_BITS-1:0] active_last_subcarrier,
  input  logic               active_configured,
  input  placement_t         next_place,
  input  logic [SC_BITS-1:0] next_last_subcarrier,
  input  logic               next_configured,

  // the word at the buffer head, taken when take is set
  input  logic                   take,
  input  logic [SYMBOL_BITS-1:0] word_symbol,
  input  logic [SC_BITS-1:0]     word_subcarrier,
  input  logic                   word_last,

  // outcome for that word
  output logic                  open,
  output logic                  configured,
  output logic                  tag_ok,
  output logic [SLOT_BITS-1:0]  slot,
  output logic                  bad,
  output logic                  region_last,
  output logic                  harq_ack,
  output logic                  csi1,
  output logic                  candidate,
  output logic                  overflow,
  output ack_mode_t             ack_mode
);

  placement_t             place;
  logic [SC_BITS-1:0]     last_subcarrier;
  logic [SYMBOL_BITS-1:0] symbol_reg;
  logic [SC_BITS-1:0]     subcarrier_reg;
  logic                   beyond_reg;
  logic                   bad_reg;
  logic [SLOT_BITS-1:0]   slot_reg;
  logic [SLOT_BITS-1:0]   next_slot;
  logic [INDEX_BITS-1:0]  index_reg;
  logic                   full_reg;
  logic                   closed_reg;

  logic [SYMBOL_BITS-1:0] symbol;
  logic                   good;
  logic                   symbol_done;
  logic [13:0]            later_symbols;
  logic                   later_found;
  logic [SYMBOL_BITS-1:0] later_symbol;
  logic                   any_csi2;
  logic [SYMBOL_BITS-1:0] csi2_last_symbol;

  logic               many;
  logic               open_ack_started;
  logic               first_ack_started;
  logic               rvd_member;
  logic               ack_member;
  logic               ack_available;
  logic               step1_member;
  logic               csi1_member;
  logic               csi2_available;
  logic [RANKS-1:0]   csi2_member;

  // effective configuration
  assign place           = open ? active_place : next_place;
  assign last_subcarrier = open ? active_last_subcarrier : next_last_subcarrier;
  assign configured      = open ? active_configured : next_configured;

  // expected position
  // subcarrier_reg, beyond_reg, bad_reg and index_reg are 0 whenever the slot is not open
  // open only picks between compares made in parallel
  assign symbol = open ? symbol_reg : next_place.first_symbol;
  assign tag_ok = !beyond_reg && (open ? (word_symbol == symbol_reg) : (word_symbol == next_place.first_symbol))
               && (word_subcarrier == subcarrier_reg);
  assign good   = take && configured && tag_ok;

  assign symbol_done = subcarrier_reg == last_subcarrier;

  always_comb begin
    later_found = 1'b0;
    later_symbol = '0;
    for (int l = 0; l < 14; l++) begin
      later_symbols[l] = place.data_symbols[l] && (SYMBOL_BITS'(l) > symbol);
    end
    for (int l = 13; l >= 0; l--) begin
      if (later_symbols[l]) begin
        later_found = 1'b1;
        later_symbol = SYMBOL_BITS'(l);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open <= 1'b0;
      symbol_reg <= '0;
      subcarrier_reg <= '0;
      beyond_reg <= 1'b0;
      bad_reg <= 1'b0;
    end else if (take) begin
      if (word_last) begin
        open <= 1'b0;
        subcarrier_reg <= '0;
        beyond_reg <= 1'b0;
        bad_reg <= 1'b0;
      end else begin
        open <= 1'b1;
        if (good && symbol_done) begin
          symbol_reg <= later_symbol;
          subcarrier_reg <= '0;
          beyond_reg <= !later_found;
        end else if (good) begin
          symbol_reg <= symbol;
          subcarrier_reg <= subcarrier_reg + 1'b1;
        end else begin
          symbol_reg <= symbol;
        end
        if (configured && !tag_ok) begin
          bad_reg <= 1'b1;
        end
      end
    end
  end

  // slot numbers count configured slots only
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_reg <= '0;
      next_slot <= '0;
    end else if (take && !open && configured) begin
      slot_reg <= next_slot;
      next_slot <= next_slot + 1'b1;
    end
  end

  assign slot = open ? slot_reg : next_slot;
  assign bad  = bad_reg || !tag_ok;

  // the store takes a slot as ended with its first word in the last data symbol that comes after
  // the last CSI part-2 symbol of every rank in the table, because no candidate can follow, so its
  // job starts while that symbol still arrives. Waiting for the last symbol keeps a job that direct
  // UL-SCH stalls from holding the readout through a long slot
  always_comb begin
    any_csi2 = 1'b0;
    csi2_last_symbol = '0;
    for (int r = 0; r < RANKS; r++) begin
      if (active_place.csi2[r].used) begin
        any_csi2 = 1'b1;
        if (active_place.csi2[r].end_symbol > csi2_last_symbol) begin
          csi2_last_symbol = active_place.csi2[r].end_symbol;
        end
      end
    end
  end

  assign region_last = !closed_reg && (word_last || (open && any_csi2 && symbol_reg > csi2_last_symbol && !later_found));

  always_ff @(posedge clk) begin
    if (!rst_n || (take && word_last)) begin
      closed_reg <= 1'b0;
    end else if (take && region_last) begin
      closed_reg <= 1'b1;
    end
  end

  // placement levels
  assign many              = open ? (active_place.ack_mode == ACK_MANY) : (next_place.ack_mode == ACK_MANY);
  assign open_ack_started  = symbol_reg >= active_place.ack_start;
  assign first_ack_started = next_place.first_symbol >= next_place.ack_start;
  assign ack_available     = many || rvd_member;
  assign step1_member      = many ? ack_member : rvd_member;

  uci_span_tracker u_rvd (
    .clk           (clk),
    .rst_n         (rst_n),
    .open          (open),
    .open_span     (active_place.rvd),
    .open_symbol   (symbol_reg),
    .open_started  (open_ack_started),
    .first_span    (next_place.rvd),
    .first_symbol  (next_place.first_symbol),
    .first_started (first_ack_started),
    .available     (1'b1),
    .advance       (good),
    .clear         (take && word_last),
    .member        (rvd_member)
  );

  uci_span_tracker u_ack (
    .clk           (clk),
    .rst_n         (rst_n),
    .open          (open),
    .open_span     (active_place.ack),
    .open_symbol   (symbol_reg),
    .open_started  (open_ack_started),
    .first_span    (next_place.ack),
    .first_symbol  (next_place.first_symbol),
    .first_started (first_ack_started),
    .available     (ack_available),
    .advance       (good),
    .clear         (take && word_last),
    .member        (ack_member)
  );

  uci_span_tracker u_csi1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .open          (open),
    .open_span     (active_place.csi1),
    .open_symbol   (symbol_reg),
    .open_started  (1'b1),
    .first_span    (next_place.csi1),
    .first_symbol  (next_place.first_symbol),
    .first_started (1'b1),
    .available     (!step1_member),
    .advance       (good),
    .clear         (take && word_last),
    .member        (csi1_member)
  );

  assign csi2_available = !csi1_member && !(many && ack_member);

  for (genvar r = 0; r < RANKS; r++) begin : g_csi2
    uci_span_tracker u_csi2 (
      .clk           (clk),
      .rst_n         (rst_n),
      .open          (open),
      .open_span     (active_place.csi2[r]),
      .open_symbol   (symbol_reg),
      .open_started  (1'b1),
      .first_span    (next_place.csi2[r]),
      .first_symbol  (next_place.first_symbol),
      .first_started (1'b1),
      .available     (csi2_available),
      .advance       (good),
      .clear         (take && word_last),
      .member        (csi2_member[r])
    );
  end

  assign harq_ack  = ack_member;
  assign csi1      = csi1_member;
  assign candidate = |csi2_member;
  assign ack_mode  = place.ack_mode;

  // candidate index within the region
  // full_reg keeps the region's bound beside the index, out of the class decision
  assign overflow = candidate && full_reg;

  always_ff @(posedge clk) begin
    if (!rst_n || (take && word_last)) begin
      index_reg <= '0;
      full_reg <= 1'b0;
    end else if (good && candidate && !overflow) begin
      index_reg <= index_reg + 1'b1;
      full_reg <= index_reg == INDEX_BITS'(REGION_CANDIDATES - 1);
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

  closed_slot_at_start: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_armed !== 16'hC35A)
    !open |-> (subcarrier_reg == '0 && !beyond_reg && !bad_reg && !closed_reg && index_reg == '0));
  full_is_bound: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_armed !== 16'hC35A)
    full_reg == (index_reg >= INDEX_BITS'(REGION_CANDIDATES)));

endmodule
