module uci_crossbar
  import uci_pkg::*;
#(
  parameter int BUS_BITS = 1
) (
  input  logic                         clk,
  input  logic                         rst_n,
  // resets of the stages beside each slice, released in the same cycle as rst_n
  input  logic [SLICES-1:0]            slice_rst_n,

  // stream heads and the slices they address
  input  logic [STREAMS-1:0]           head_valid,
  input  logic [STREAMS*SLICE_BITS-1:0] head_slice,
  input  logic [STREAMS*BUS_BITS-1:0]  head_word,
  output logic [STREAMS-1:0]           head_pop,

  // slice buses at the slices
  output logic [SLICES-1:0]            bus_valid,
  output logic [SLICES*BUS_BITS-1:0]   bus_word,
  input  logic [SLICES-1:0]            slice_credit
);

  logic [SLICES-1:0][STREAMS-1:0] grant;
  logic [SLICES-1:0]              granted;

  // assertions start once this block has been reset, because a random power-up state means nothing
  // until then; a 16-bit mark is unlikely to come up by chance
  logic [15:0] checks_armed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 16'hC35A;
    end
  end

  for (genvar s = 0; s < SLICES; s++) begin : slice
    logic [STREAMS-1:0]  request;
    logic                available;
    logic                credit;
    logic [BUS_BITS-1:0] selected;
    logic                stage0_valid;
    logic [BUS_BITS-1:0] stage0_word;
    logic                stage1_valid;
    logic [BUS_BITS-1:0] stage1_word;
    logic [1:0]          credit_return;

    // heads that address this slice
    for (genvar t = 0; t < STREAMS; t++) begin : head
      assign request[t] = head_valid[t] & (head_slice[t*SLICE_BITS +: SLICE_BITS] == SLICE_BITS'(s)) & available;
    end

    uci_round_robin #(
      .N (STREAMS)
    ) u_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (request),
      .grant   (grant[s])
    );

    // the arbiter grants whenever a head requests, and the spend is taken from the requests
    assign granted[s] = |request;

    grant_follows_request: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_armed !== 16'hC35A) (grant[s] != '0) == granted[s]);

    uci_credit_counter u_credits (
      .clk       (clk),
      .rst_n     (rst_n),
      .credit    (credit),
      .spend     (granted[s]),
      .available (available)
    );

    always_comb begin
      selected = '0;
      for (int t = 0; t < STREAMS; t++) begin
        selected = selected | ({BUS_BITS{grant[s][t]}} & head_word[t*BUS_BITS +: BUS_BITS]);
      end
    end

    // bus register and two stages out to the slice
    uci_pipe #(
      .WIDTH (BUS_BITS)
    ) u_bus (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (granted[s]),
      .in_data   (selected),
      .out_valid (stage0_valid),
      .out_data  (stage0_word)
    );

    uci_pipe #(
      .WIDTH (BUS_BITS)
    ) u_bus_near (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (stage0_valid),
      .in_data   (stage0_word),
      .out_valid (stage1_valid),
      .out_data  (stage1_word)
    );

    uci_pipe #(
      .WIDTH (BUS_BITS)
    ) u_bus_far (
      .clk       (clk),
      .rst_n     (slice_rst_n[s]),
      .in_valid  (stage1_valid),
      .in_data   (stage1_word),
      .out_valid (bus_valid[s]),
      .out_data  (bus_word[s*BUS_BITS +: BUS_BITS])
    );

    // credit return in two stages, the first beside the slice
    always_ff @(posedge clk) begin
      if (!slice_rst_n[s]) begin
        credit_return[0] <= 1'b0;
      end else begin
        credit_return[0] <= slice_credit[s];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_return[1] <= 1'b0;
      end else begin
        credit_return[1] <= credit_return[0];
      end
    end

    assign credit = credit_return[1];
  end

  // a head addresses one slice, so at most one arbiter grants it
  always_comb begin
    head_pop = '0;
    for (int s = 0; s < SLICES; s++) begin
      head_pop = head_pop | grant[s];
    end
  end

endmodule
