module uci_gold_sequence
  import uci_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        open,
  input  logic [30:0] start_x2,
  input  logic [3:0]  qm,
  input  logic        step,
  output logic [7:0]  bits
);

  // first register 1600 steps after its fixed start (1, 0, ..., 0)
  function automatic logic [30:0] x1_start();
    logic [30:0] power;
    logic [30:0] window;
    power = 31'd1;
    window = '0;
    for (int k = 1; k < 1631; k++) begin
      power = {power[29:0], 1'b0} ^ (power[30] ? 31'h9 : 31'h0);
      if (k >= 1600) begin
        window[k-1600] = power[0];
      end
    end
    return window;
  endfunction

  localparam logic [30:0] X1_START = x1_start();

  logic [30:0] x1;
  logic [30:0] x2;
  logic [30:0] x1_now;
  logic [30:0] x2_now;
  logic [38:0] x1_run;
  logic [38:0] x2_run;
  logic [3:0]  shift;

  // a closed slot restarts from the initial state at its first word. The registers also take
  // that state while the slot is closed, because a first word with a wrong tag opens the slot
  // without a step.
  assign x1_now = open ? x1 : X1_START;
  assign x2_now = open ? x2 : start_x2;
  assign bits   = x1_now[7:0] ^ x2_now[7:0];

  // eight steps ahead, every new bit from the current window
  assign x1_run[30:0] = x1_now;
  assign x2_run[30:0] = x2_now;

  for (genvar j = 0; j < 8; j++) begin : g_ahead
    assign x1_run[31+j] = x1_now[j+3] ^ x1_now[j];
    assign x2_run[31+j] = x2_now[j+3] ^ x2_now[j+2] ^ x2_now[j+1] ^ x2_now[j];
  end

  assign shift = (qm > 4'd8) ? 4'd8 : qm;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      x1 <= '0;
      x2 <= '0;
    end else if (step) begin
      x1 <= x1_run[6'(shift) +: 31];
      x2 <= x2_run[6'(shift) +: 31];
    end else if (!open) begin
      x1 <= X1_START;
      x2 <= start_x2;
    end
  end

endmodule
