module uci_read_select
  import uci_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // one step past the current candidate, and whether a new symbol is loaded with the step or
  // without one
  input  logic                          step,
  input  logic                          load_on_step,
  input  logic                          load_on_hold,
  input  logic [SYMBOL_BITS-1:0]        load_symbol,
  input  logic [RANKS-1:0][SC_BITS-1:0] load_count,
  input  logic [RANKS-1:0][SC_BITS-1:0] load_stride,
  input  logic [RANKS-1:0]              load_active,
  input  logic [RANKS-1:0]              load_single,
  input  logic [RANKS-1:0]              load_closing,

  // which words the pass reads
  input  logic                          first_pass,
  input  logic                          fail,
  input  logic [1:0]                    rank,

  // current candidate
  output logic                          candidate,
  output logic                          pass_word,
  output logic [SYMBOL_BITS-1:0]        symbol,
  output logic [SC_BITS-1:0]            ordinal,
  output logic                          symbol_done,
  output logic                          rank_final,
  output logic                          own
);

  // per entry the next ordinal, the one after it, the ordinals left in the
  // symbol and the stride
  // ahead[r][q] is set while the next ordinal of entry r is below that of entry q
  logic [RANKS-1:0][SC_BITS-1:0] position;
  logic [RANKS-1:0][SC_BITS-1:0] following;
  logic [RANKS-1:0][SC_BITS-1:0] left;
  logic [RANKS-1:0][SC_BITS-1:0] stride;
  logic [RANKS-1:0]              active;
  logic [RANKS-1:0]              single;
  logic [RANKS-1:0]              closing;
  logic [RANKS-1:0][RANKS-1:0]   ahead;
  logic [RANKS-1:0]              lowest;

  logic [RANKS-1:0][RANKS-1:0]   following_ahead;
  logic [RANKS-1:0][RANKS-1:0]   following_before;
  logic [RANKS-1:0][RANKS-1:0]   following_equal;

  logic [RANKS-1:0][SC_BITS-1:0] stepped_position;
  logic [RANKS-1:0][SC_BITS-1:0] stepped_following;
  logic [RANKS-1:0][SC_BITS-1:0] stepped_left;
  logic [RANKS-1:0]              stepped_active;
  logic [RANKS-1:0]              stepped_single;
  logic [RANKS-1:0][RANKS-1:0]   stepped_ahead;
  logic [RANKS-1:0]              stepped_lowest;
  logic                          stepped_pass_word;
  logic                          loaded_pass_word;

  function automatic logic reads(input logic [RANKS-1:0] smallest, input logic [1:0] entry, input logic csi2_pass,
                                 input logic every);
    logic own;
    own = smallest[entry];
    return (smallest != '0) && (csi2_pass ? own : (every || !own));
  endfunction

  // current candidate, the smallest next ordinal of the active entries
  assign candidate   = lowest != '0;
  assign own         = lowest[rank];
  assign rank_final  = lowest[rank] && single[rank] && closing[rank];
  assign symbol_done = (~active | (lowest & single)) == '1;

  always_comb begin
    ordinal = '0;
    for (int r = 0; r < RANKS; r++) begin
      if (lowest[r]) begin
        ordinal = ordinal | position[r];
      end
    end
  end

  // compares of the values one step on
  always_comb begin
    for (int r = 0; r < RANKS; r++) begin
      for (int q = 0; q < RANKS; q++) begin
        following_ahead[r][q] = following[r] < following[q];
        following_before[r][q] = following[r] < position[q];
        following_equal[r][q] = following[r] == position[q];
      end
    end
  end

  // every entry at the smallest ordinal moves on
  always_comb begin
    for (int r = 0; r < RANKS; r++) begin
      stepped_position[r] = lowest[r] ? following[r] : position[r];
      stepped_following[r] = lowest[r] ? following[r] + stride[r] : following[r];
      stepped_left[r] = lowest[r] ? left[r] - 1'b1 : left[r];
      stepped_active[r] = lowest[r] ? !single[r] : active[r];
      stepped_single[r] = lowest[r] ? left[r] == SC_BITS'(2) : single[r];
    end
    for (int r = 0; r < RANKS; r++) begin
      for (int q = 0; q < RANKS; q++) begin
        if (r == q) begin
          stepped_ahead[r][q] = 1'b0;
        end else if (lowest[r] && lowest[q]) begin
          stepped_ahead[r][q] = following_ahead[r][q];
        end else if (lowest[r]) begin
          stepped_ahead[r][q] = following_before[r][q];
        end else if (lowest[q]) begin
          stepped_ahead[r][q] = !following_before[q][r] && !following_equal[q][r];
        end else begin
          stepped_ahead[r][q] = ahead[r][q];
        end
      end
    end
    for (int r = 0; r < RANKS; r++) begin
      stepped_lowest[r] = stepped_active[r];
      for (int q = 0; q < RANKS; q++) begin
        if (stepped_active[q] && stepped_ahead[q][r]) begin
          stepped_lowest[r] = 1'b0;
        end
      end
    end
    stepped_pass_word = reads(stepped_lowest, rank, first_pass, fail);
    loaded_pass_word = reads(load_active, rank, first_pass, fail);
  end

  // step is the last select, because the bank grant reaches it late
  logic load_now;

  assign load_now = step ? load_on_step : load_on_hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= '0;
      lowest <= '0;
      pass_word <= 1'b0;
    end else if (step) begin
      active <= load_on_step ? load_active : stepped_active;
      lowest <= load_on_step ? load_active : stepped_lowest;
      pass_word <= load_on_step ? loaded_pass_word : stepped_pass_word;
    end else if (load_on_hold) begin
      active <= load_active;
      lowest <= load_active;
      pass_word <= loaded_pass_word;
    end
  end

  always_ff @(posedge clk) begin
    if (load_now) begin
      symbol <= load_symbol;
      stride <= load_stride;
      closing <= load_closing;
    end
    if (step) begin
      position <= load_on_step ? '0 : stepped_position;
      following <= load_on_step ? load_stride : stepped_following;
      left <= load_on_step ? load_count : stepped_left;
      single <= load_on_step ? load_single : stepped_single;
      ahead <= load_on_step ? '0 : stepped_ahead;
    end else if (load_on_hold) begin
      position <= '0;
      following <= load_stride;
      left <= load_count;
      single <= load_single;
      ahead <= '0;
    end
  end

endmodule
