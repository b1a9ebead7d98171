// earlier form of uci_port_stage, kept as the reference of the equivalence proof
module uci_port_stage_registered #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             accept,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             in_move;
  logic             out_move;
  logic             load_head;
  logic             head_valid_next;
  logic             spare_valid_next;

  assign in_move = in_valid & in_ready;
  assign out_move = out_valid & out_ready;
  assign load_head = out_move | !out_valid;

  // the spare entry is only ever filled behind a full head
  assign head_valid_next = (out_valid & !out_move) | spare_valid | in_move;
  assign spare_valid_next = !out_move & (spare_valid | (out_valid & in_move));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      out_valid <= head_valid_next;
      spare_valid <= spare_valid_next;
      in_ready <= accept & !spare_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (load_head) begin
      out_data <= spare_valid ? spare_data : in_data;
    end
    if (!spare_valid) begin
      spare_data <= in_data;
    end
  end

endmodule
