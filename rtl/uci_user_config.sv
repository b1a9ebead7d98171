module uci_user_config
  import uci_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // register writes
  input  logic                  write,
  input  logic [LOCAL_BITS-1:0] write_user,
  input  logic [3:0]            write_word,
  input  logic [31:0]           write_data,

  // written fields of one user, for reads and the sizer
  input  logic [LOCAL_BITS-1:0] select_user,
  output logic [31:0]           selected_word [9],

  // sizer results
  input  logic                        sized,
  input  logic [LOCAL_BITS-1:0]       sized_user,
  input  logic                        sized_configured,
  input  logic [3:0]                  sized_qm,
  input  placement_t                  sized_place,
  input  logic [SC_BITS-1:0]          sized_last_subcarrier,
  input  logic [30:0]                 sized_x2,
  input  logic [COUNT_BITS*RANKS-1:0] sized_csi2_count,

  // copies at each user's slot start
  input  logic [USERS_PER_SLICE-1:0]  slot_start,

  output logic [USERS_PER_SLICE-1:0]            next_configured,
  output logic [4*USERS_PER_SLICE-1:0]          next_qm,
  output placement_t [USERS_PER_SLICE-1:0]      next_place,
  output logic [SC_BITS*USERS_PER_SLICE-1:0]    next_last_subcarrier,
  output logic [31*USERS_PER_SLICE-1:0]         next_x2,
  output logic [COUNT_BITS*RANKS-1:0]           selected_csi2_count,

  output logic [USERS_PER_SLICE-1:0]            active_configured,
  output logic [4*USERS_PER_SLICE-1:0]          active_qm,
  output placement_t [USERS_PER_SLICE-1:0]      active_place,
  output logic [SC_BITS*USERS_PER_SLICE-1:0]    active_last_subcarrier,

  // the active configuration before the last configured slot start, for a region still waiting
  // for its job
  output logic [4*USERS_PER_SLICE-1:0]          previous_qm,
  output placement_t [USERS_PER_SLICE-1:0]      previous_place
);

  // defined bits of each written register
  localparam logic [31:0] WORD_MASK [9] = '{
    32'h00ff_ffff,
    32'h0000_3fff,
    32'h03ff_ffff,
    32'h1fff_1fff,
    32'h0003_1fff,
    32'h00ff_ffff,
    32'h000f_1fff,
    32'h07ff_07ff,
    32'h07ff_07ff
  };

  logic [31:0]                raw_word [USERS_PER_SLICE][9];
  logic [COUNT_BITS*RANKS-1:0] csi2_count [USERS_PER_SLICE];

  for (genvar u = 0; u < USERS_PER_SLICE; u++) begin : g_user

    // written registers, one clock gate a register
    for (genvar w = 0; w < 9; w++) begin : g_word
      logic gated_clk;

      uci_clock_gate u_gate (
        .CLK  (clk),
        .ENA  (!rst_n || (write && write_user == LOCAL_BITS'(u) && write_word == 4'(w))),
        .SE   (scan_en),
        .GCLK (gated_clk)
      );

      for (genvar b = 0; b < 32; b++) begin : g_bit
        if (WORD_MASK[w][b]) begin : g_used
          logic stored;

          always_ff @(posedge gated_clk) begin
            if (!rst_n) begin
              stored <= 1'b0;
            end else begin
              stored <= write_data[b];
            end
          end

          assign raw_word[u][w][b] = stored;
        end else begin : g_reserved
          assign raw_word[u][w][b] = 1'b0;
        end
      end
    end

    // next configuration's results
    logic                        next_clk;
    logic                        next_configured_reg;
    logic [3:0]                  next_qm_reg;
    placement_t                  next_place_reg;
    logic [SC_BITS-1:0]          next_last_subcarrier_reg;
    logic [30:0]                 next_x2_reg;
    logic [COUNT_BITS*RANKS-1:0] csi2_count_reg;

    uci_clock_gate u_next_gate (
      .CLK  (clk),
      .ENA  (!rst_n || (sized && sized_user == LOCAL_BITS'(u))),
      .SE   (scan_en),
      .GCLK (next_clk)
    );

    always_ff @(posedge next_clk) begin
      if (!rst_n) begin
        next_configured_reg <= 1'b0;
        next_qm_reg <= '0;
        next_place_reg <= '0;
        next_last_subcarrier_reg <= '0;
        next_x2_reg <= '0;
        csi2_count_reg <= '0;
      end else begin
        next_configured_reg <= sized_configured;
        next_qm_reg <= sized_qm;
        next_place_reg <= sized_place;
        next_last_subcarrier_reg <= sized_last_subcarrier;
        next_x2_reg <= sized_x2;
        csi2_count_reg <= sized_csi2_count;
      end
    end

    assign next_configured[u]                         = next_configured_reg;
    assign next_qm[4*u +: 4]                          = next_qm_reg;
    assign next_place[u]                              = next_place_reg;
    assign next_last_subcarrier[SC_BITS*u +: SC_BITS] = next_last_subcarrier_reg;
    assign next_x2[31*u +: 31]                        = next_x2_reg;
    assign csi2_count[u]                              = csi2_count_reg;

    // active configuration
    // an unconfigured slot changes only the configured bit, so a region held from the last
    // configured slot is still read with its own placement
    logic               active_clk;
    logic               active_configured_clk;
    logic               active_configured_reg;
    logic [3:0]         active_qm_reg;
    placement_t         active_place_reg;
    logic [SC_BITS-1:0] active_last_subcarrier_reg;
    logic [3:0]         previous_qm_reg;
    placement_t         previous_place_reg;

    uci_clock_gate u_active_configured_gate (
      .CLK  (clk),
      .ENA  (!rst_n || slot_start[u]),
      .SE   (scan_en),
      .GCLK (active_configured_clk)
    );

    always_ff @(posedge active_configured_clk) begin
      if (!rst_n) begin
        active_configured_reg <= 1'b0;
      end else begin
        active_configured_reg <= next_configured_reg;
      end
    end

    uci_clock_gate u_active_gate (
      .CLK  (clk),
      .ENA  (!rst_n || (slot_start[u] && next_configured_reg)),
      .SE   (scan_en),
      .GCLK (active_clk)
    );

    always_ff @(posedge active_clk) begin
      if (!rst_n) begin
        active_qm_reg <= '0;
        active_place_reg <= '0;
        active_last_subcarrier_reg <= '0;
        previous_qm_reg <= '0;
        previous_place_reg <= '0;
      end else begin
        active_qm_reg <= next_qm_reg;
        active_place_reg <= next_place_reg;
        active_last_subcarrier_reg <= next_last_subcarrier_reg;
        previous_qm_reg <= active_qm_reg;
        previous_place_reg <= active_place_reg;
      end
    end

    assign active_configured[u]                         = active_configured_reg;
    assign active_qm[4*u +: 4]                          = active_qm_reg;
    assign active_place[u]                              = active_place_reg;
    assign active_last_subcarrier[SC_BITS*u +: SC_BITS] = active_last_subcarrier_reg;
    assign previous_qm[4*u +: 4]                        = previous_qm_reg;
    assign previous_place[u]                            = previous_place_reg;
  end

  // one user's fields
  always_comb begin
    for (int w = 0; w < 9; w++) begin
      selected_word[w] = '0;
    end
    selected_csi2_count = '0;
    for (int u = 0; u < USERS_PER_SLICE; u++) begin
      if (select_user == LOCAL_BITS'(u)) begin
        for (int w = 0; w < 9; w++) begin
          selected_word[w] = raw_word[u][w];
        end
        selected_csi2_count = csi2_count[u];
      end
    end
  end

endmodule
