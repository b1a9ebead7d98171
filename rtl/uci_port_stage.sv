module uci_port_stage #(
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

  logic [1:0][WIDTH-1:0] entry;
  logic                  write_pointer;
  logic                  read_pointer;
  logic                  full;
  logic                  in_move;
  logic                  out_move;
  logic                  write_pointer_next;
  logic                  read_pointer_next;
  logic                  out_valid_next;
  logic                  full_next;

  // both pointers meet when the stage is empty or full
  assign full = out_valid & (write_pointer == read_pointer);

  assign in_move = in_valid & in_ready;
  assign out_move = out_valid & out_ready;

  assign write_pointer_next = write_pointer ^ in_move;
  assign read_pointer_next = read_pointer ^ out_move;
  assign out_valid_next = full | (out_valid & !out_move) | in_move;
  assign full_next = out_valid_next & (write_pointer_next == read_pointer_next);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      out_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      write_pointer <= write_pointer_next;
      read_pointer <= read_pointer_next;
      out_valid <= out_valid_next;
      in_ready <= accept & !full_next;
    end
  end

  // the entry enables come from flops alone, to keep out_ready and in_valid off the data
  // registers, so a free entry takes in_data on every cycle whether it is valid or not
  always_ff @(posedge clk) begin
    if (!full) begin
      entry[write_pointer] <= in_data;
    end
  end

  assign out_data = entry[read_pointer];

endmodule
