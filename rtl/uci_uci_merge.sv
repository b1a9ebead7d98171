module uci_uci_merge
  import uci_pkg::*;
#(
  parameter int FIRST_SLICE = 0
) (
  input  logic                            clk,
  input  logic                            rst_n,

  // uci outputs of four neighbouring slices
  input  logic [SLICES/2-1:0]             slice_valid,
  output logic [SLICES/2-1:0]             slice_ready,
  input  logic [SLICES/2*WORD_BITS-1:0]   slice_data,
  input  logic [SLICES/2*UCI_TAG_BITS-1:0] slice_tag,
  input  logic [SLICES/2-1:0]             slice_priority,

  // uci stream at the south pins
  output logic                            out_valid,
  input  logic                            out_ready,
  output logic [WORD_BITS-1:0]            out_data,
  output logic [UCI_TAG_BITS-1:0]         out_tag
);

  localparam int INPUTS = SLICES / 2;
  localparam int INPUT_BITS = $clog2(INPUTS);
  localparam int HIGH_TAG = UCI_TAG_BITS - SLICE_BITS;
  localparam int WORD_TAG = WORD_BITS + HIGH_TAG;
  localparam int URGENT = WORD_BITS + 26 - SLICE_BITS;
  localparam int KIND = WORD_BITS + 6 - SLICE_BITS;

  // one stage per slice; the slice fills user bits 2:0 with 0, so they are not stored
  logic [INPUTS-1:0]               head_valid;
  logic [INPUTS-1:0][WORD_TAG-1:0] head;
  logic [INPUTS-1:0]               grant;
  logic                            room;

  for (genvar i = 0; i < INPUTS; i++) begin : input_stage
    uci_port_stage #(
      .WIDTH (WORD_TAG)
    ) u_stage (
      .clk       (clk),
      .rst_n     (rst_n),
      .accept    (1'b1),
      .in_valid  (slice_valid[i]),
      .in_ready  (slice_ready[i]),
      .in_data   ({slice_tag[i*UCI_TAG_BITS+SLICE_BITS +: HIGH_TAG], slice_data[i*WORD_BITS +: WORD_BITS]}),
      .out_valid (head_valid[i]),
      .out_ready (grant[i]),
      .out_data  (head[i])
    );
  end

  // urgent held words first, and with them every word of a slice whose input waits on its UCI
  // words: a direct word at the head or behind it in the stage, or the slice's own report of
  // direct words or a waiting write behind. A non-urgent held word gets every fourth grant.
  // Such a slice then gets at least one grant in four, which the stream contract's UCI rate needs.
  logic [INPUTS-1:0]      first_class;
  logic [INPUTS-1:0]      first_request;
  logic [INPUTS-1:0]      second_request;
  logic [1:0]             streak;
  logic                   yield;
  logic                   take_first;
  logic [INPUTS-1:0]      input_waits;
  logic [INPUTS-1:0][1:0] stage_direct;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_waits <= '0;
    end else begin
      input_waits <= slice_priority;
    end
  end

  for (genvar i = 0; i < INPUTS; i++) begin : class_split
    logic direct_in;
    logic direct_out;

    assign direct_in = slice_valid[i] & slice_ready[i] & (slice_tag[i*UCI_TAG_BITS + 6 +: 2] != KIND_CSI2);
    assign direct_out = grant[i] & (head[i][KIND +: 2] != KIND_CSI2);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage_direct[i] <= '0;
      end else begin
        stage_direct[i] <= stage_direct[i] + 2'(direct_in) - 2'(direct_out);
      end
    end

    assign first_class[i] = head[i][URGENT] | (stage_direct[i] != '0) | input_waits[i];
  end

  assign first_request = head_valid & first_class;
  assign second_request = head_valid & ~first_class;
  assign yield = (streak == 2'd3) & (|second_request);
  assign take_first = (|first_request) & !yield;

  uci_round_robin #(
    .N (INPUTS)
  ) u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request ((take_first ? first_request : second_request) & {INPUTS{room}}),
    .grant   (grant)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      streak <= '0;
    end else if (|grant) begin
      if (!take_first) begin
        streak <= '0;
      end else if (streak != 2'd3) begin
        streak <= streak + 1'b1;
      end
    end
  end

  // output register at the pins, with a spare entry so that the pins' ready stays out of the arbiter
  logic [INPUT_BITS-1:0]          source;
  logic [WORD_TAG-1:0]            selected;
  logic [INPUT_BITS+WORD_TAG-1:0] held;

  always_comb begin
    source = '0;
    selected = '0;
    for (int i = 0; i < INPUTS; i++) begin
      source = source | ({INPUT_BITS{grant[i]}} & INPUT_BITS'(i));
      selected = selected | ({WORD_TAG{grant[i]}} & head[i]);
    end
  end

  uci_port_stage #(
    .WIDTH (INPUT_BITS + WORD_TAG)
  ) u_output (
    .clk       (clk),
    .rst_n     (rst_n),
    .accept    (1'b1),
    .in_valid  (|grant),
    .in_ready  (room),
    .in_data   ({source, selected}),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (held)
  );

  assign out_data = held[WORD_BITS-1:0];
  assign out_tag = {held[WORD_BITS +: HIGH_TAG], SLICE_BITS'(FIRST_SLICE) | SLICE_BITS'(held[WORD_TAG +: INPUT_BITS])};

endmodule
