module port_stage_miter #(
  parameter int WIDTH = 3
) (
  input logic             clk,
  input logic             rst_n,
  input logic             accept,
  input logic             in_valid,
  input logic [WIDTH-1:0] in_data,
  input logic             out_ready
);

  logic             reference_in_ready;
  logic             reference_out_valid;
  logic [WIDTH-1:0] reference_out_data;
  logic             stage_in_ready;
  logic             stage_out_valid;
  logic [WIDTH-1:0] stage_out_data;

  uci_port_stage_registered #(
    .WIDTH (WIDTH)
  ) u_reference (
    .clk       (clk),
    .rst_n     (rst_n),
    .accept    (accept),
    .in_valid  (in_valid),
    .in_ready  (reference_in_ready),
    .in_data   (in_data),
    .out_valid (reference_out_valid),
    .out_ready (out_ready),
    .out_data  (reference_out_data)
  );

  uci_port_stage #(
    .WIDTH (WIDTH)
  ) u_stage (
    .clk       (clk),
    .rst_n     (rst_n),
    .accept    (accept),
    .in_valid  (in_valid),
    .in_ready  (stage_in_ready),
    .in_data   (in_data),
    .out_valid (stage_out_valid),
    .out_ready (out_ready),
    .out_data  (stage_out_data)
  );

  // reset history
  logic reset_seen;
  logic running;
  logic reset_held;

  initial begin
    reset_seen = 1'b0;
    running = 1'b0;
    reset_held = 1'b0;
  end

  always_ff @(posedge clk) begin
    reset_seen <= 1'b1;
    running <= rst_n;
    reset_held <= reset_seen & !rst_n & !running;
  end

  // the data registers have no reset, so out_data of an empty stage is not compared in the cycle
  // after a reset's first cycle; at any other time both sides show the word offered one cycle
  // before
  always_comb begin
    if (!reset_seen) begin
      assume (!rst_n);
    end else begin
      assert (stage_in_ready == reference_in_ready);
      assert (stage_out_valid == reference_out_valid);
      if (reference_out_valid || running || reset_held) begin
        assert (stage_out_data == reference_out_data);
      end

      // invariants for the induction
      assert (!u_reference.spare_valid || u_reference.out_valid);
      assert (!reference_in_ready || !u_reference.spare_valid);
      assert (u_stage.full == u_reference.spare_valid);
      assert (u_stage.out_valid || u_stage.write_pointer == u_stage.read_pointer);
      if (u_reference.spare_valid) begin
        assert (u_stage.entry[!u_stage.read_pointer] == u_reference.spare_data);
      end
    end
  end

endmodule
