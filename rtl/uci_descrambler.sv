module uci_descrambler
  import uci_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // per-user sequence control, in the cycle of the pop
  input  logic [USERS_PER_SLICE-1:0]    user_open,
  input  logic [USERS_PER_SLICE-1:0]    user_step,
  input  logic [4*USERS_PER_SLICE-1:0]  active_qm,
  input  logic [4*USERS_PER_SLICE-1:0]  next_qm,
  input  logic [31*USERS_PER_SLICE-1:0] next_x2,

  // head word
  input  logic [LOCAL_BITS-1:0] head_user,
  input  logic [WORD_BITS-1:0]  head_data,
  input  logic                  placeholder_one,
  input  logic                  placeholder_two,

  // destination of the classified word
  input  logic                  s1_write,
  input  logic                  s1_erase,

  // descrambled word of the classified stage
  output logic [WORD_BITS-1:0]  s1_llrs
);

  logic [7:0]           bits_u [USERS_PER_SLICE];
  logic [3:0]           qm_u   [USERS_PER_SLICE];
  logic [7:0]           bits;
  logic [3:0]           qm;

  logic [7:0]           s1_bits;
  logic [3:0]           s1_qm;
  logic [WORD_BITS-1:0] s1_data;
  logic                 s1_one;
  logic                 s1_two;
  logic signed [7:0]    s1_y;

  for (genvar u = 0; u < USERS_PER_SLICE; u++) begin : g_user
    assign qm_u[u] = user_open[u] ? active_qm[4*u +: 4] : next_qm[4*u +: 4];

    uci_gold_sequence u_sequence (
      .clk      (clk),
      .rst_n    (rst_n),
      .open     (user_open[u]),
      .start_x2 (next_x2[31*u +: 31]),
      .qm       (qm_u[u]),
      .step     (user_step[u]),
      .bits     (bits_u[u])
    );
  end

  always_comb begin
    bits = '0;
    qm = '0;
    for (int u = 0; u < USERS_PER_SLICE; u++) begin
      if (head_user == LOCAL_BITS'(u)) begin
        bits = bits_u[u];
        qm = qm_u[u];
      end
    end
  end

  // classified stage
  always_ff @(posedge clk) begin
    s1_bits <= bits;
    s1_qm   <= qm;
    s1_data <= head_data;
    s1_one  <= placeholder_one;
    s1_two  <= placeholder_two;
  end

  // sign inversion, placeholders and unused LLRs
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      logic signed [7:0] llr;
      logic              invert;
      logic              zero;
      llr = s1_data[8*j +: 8];
      invert = (s1_one && j == 1) ? s1_bits[0] : s1_bits[j];
      zero = (4'(j) >= s1_qm) || ((s1_one || s1_two) && j >= 2);
      if (zero) begin
        s1_llrs[8*j +: 8] = 8'sd0;
      end else if (invert) begin
        s1_llrs[8*j +: 8] = (llr == -8'sd128) ? 8'sd127 : -llr;
      end else begin
        s1_llrs[8*j +: 8] = llr;
      end
    end

    // a held word keeps LLR 1, descrambled with the bit of LLR 0, in its unused LLR 7 for the
    // y bit of a one-bit CSI part 2. A punctured candidate is left alone, because the same word
    // leaves as HARQ-ACK and is erased in the bank.
    s1_y = s1_data[15:8];
    if (s1_bits[0]) begin
      s1_y = (s1_y == -8'sd128) ? 8'sd127 : -s1_y;
    end
    if (s1_write && !s1_erase && s1_qm > 4'd1 && s1_qm < 4'd8) begin
      s1_llrs[63:56] = s1_y;
    end
  end

endmodule
