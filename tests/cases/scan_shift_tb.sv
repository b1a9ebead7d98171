`timescale 1ns / 1ps

module scan_shift_driver (
  output logic clk,
  output logic scan_en,
  output logic scan_in,
  input  logic scan_out
);

  localparam realtime PERIOD = 10ns;
  localparam int WINDOW = 256;

  int unsigned lfsr_seed;
  int sequence_bits;
  int expected_length;
  int search_length;
  int cycles;
  bit pattern[];
  logic observed[];
  int length;
  bit inverted;
  int first_wrong;

  function automatic void make_sequence(int unsigned seed);
    bit [30:0] state;

    state = seed[30:0];
    for (int i = 0; i < sequence_bits; i++) begin
      pattern[i] = state[30] ^ state[27];
      state = {state[29:0], pattern[i]};
    end
  endfunction

  function automatic bit found_at(int offset, int bits, bit polarity);
    for (int i = 0; i < bits; i++) begin
      if (observed[offset + i] !== logic'(pattern[i] ^ polarity)) begin
        return 0;
      end
    end
    return 1;
  endfunction

  initial begin
    // settings
    if (!$value$plusargs("scan_seed=%h", lfsr_seed)) lfsr_seed = 32'h1ace_5eed;
    if (!$value$plusargs("scan_bits=%d", sequence_bits)) sequence_bits = 4096;
    if (!$value$plusargs("scan_expected=%d", expected_length)) begin
      $display("scan shift check: FAIL: no +scan_expected, the netlist's flop count");
      $fatal(1, "no +scan_expected");
    end
    if (!$value$plusargs("scan_search=%d", search_length)) search_length = expected_length + 1024;
    if (lfsr_seed[30:0] == 0 || sequence_bits < WINDOW) begin
      $display("scan shift check: FAIL: seed 0 or fewer than %0d bits", WINDOW);
      $fatal(1, "bad settings");
    end
    cycles = search_length + sequence_bits;
    pattern = new[sequence_bits];
    observed = new[cycles];
    make_sequence(lfsr_seed);
    $display("scan shift: %0d bits of PRBS-31 from seed %h, %0d shift cycles of %0.1f ns",
             sequence_bits, lfsr_seed, cycles, PERIOD / 1ns);

    // shift from power-up with the chain unknown
    clk = 0;
    scan_en = 1;
    scan_in = 0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      observed[cycle] = scan_out;
      scan_in = cycle < sequence_bits ? pattern[cycle] : 0;
      #(PERIOD / 2) clk = 1;
      #(PERIOD / 2) clk = 0;
      if (cycle % 10000 == 9999) $display("scan shift: %0d cycles at %0t", cycle + 1, $realtime);
    end

    // the first offset at which the head of the pattern appears, in either polarity
    length = -1;
    for (int offset = 0; offset + sequence_bits <= cycles && length < 0; offset++) begin
      if (found_at(offset, WINDOW, 0)) begin
        length = offset;
        inverted = 0;
      end else if (found_at(offset, WINDOW, 1)) begin
        length = offset;
        inverted = 1;
      end
    end
    if (length < 0) begin
      $display("scan shift check: FAIL: the first %0d bits never appear at scan_out within %0d cycles",
               WINDOW, cycles);
      $error("pattern not found");
      $finish;
    end
    $display("scan shift: chain of %0d flops, %s at scan_out", length, inverted ? "inverted" : "uninverted");

    first_wrong = -1;
    for (int i = 0; i < sequence_bits && first_wrong < 0; i++) begin
      if (observed[length + i] !== logic'(pattern[i] ^ inverted)) first_wrong = i;
    end

    if (length != expected_length) begin
      $display("scan shift check: FAIL: chain length %0d, but the netlist holds %0d flops",
               length, expected_length);
      $error("chain length");
    end else if (inverted != expected_length[0]) begin
      $display("scan shift check: FAIL: %s at scan_out after %0d inverting flops",
               inverted ? "inverted" : "uninverted", length);
      $error("polarity");
    end else if (first_wrong >= 0) begin
      $display("scan shift check: FAIL: bit %0d of the pattern is %b at scan_out, %b expected",
               first_wrong, observed[length + first_wrong], pattern[first_wrong] ^ inverted);
      $error("pattern damaged");
    end else begin
      $display("scan shift check: PASS: chain of %0d flops, %s at scan_out as %0d inversions give, all %0d bits of seed %h intact",
               length, inverted ? "inverted" : "uninverted", length, sequence_bits, lfsr_seed);
    end
    $finish;
  end

endmodule

module scan_shift_slice_tb;

  logic clk;
  logic scan_en;
  logic scan_in;
  logic scan_out;

  scan_shift_driver driver (.*);

  uci_slice dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .in_valid      (1'b0),
    .in_data       ('0),
    .in_user       ('0),
    .in_symbol     ('0),
    .in_subcarrier ('0),
    .in_last       (1'b0),
    .in_credit     (),
    .job_valid     (1'b0),
    .job_user      ('0),
    .job_rank      ('0),
    .job_slot      ('0),
    .job_urgent    (1'b0),
    .job_fail      (1'b0),
    .job_done      (),
    .job_held      (),
    .job_complete  (),
    .job_slot_held (),
    .cfg_valid     (1'b0),
    .cfg_write     (1'b0),
    .cfg_addr      ('0),
    .cfg_wdata     ('0),
    .cfg_ack       (),
    .cfg_rdata     (),
    .dat_valid     (),
    .dat_ready     (1'b1),
    .dat_data      (),
    .dat_tag       (),
    .uci_valid     (),
    .uci_ready     (1'b1),
    .uci_data      (),
    .uci_tag       ()
  );

endmodule

// both clocks in phase, as the shift constraints have them
module scan_shift_top_tb;

  logic clk;
  logic scan_en;
  logic scan_in;
  logic scan_out;

  scan_shift_driver driver (.*);

  uci_top dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .apb_pclk       (clk),
    .apb_presetn    (1'b1),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .llr_valid      ('0),
    .llr_ready      (),
    .llr_data       ('0),
    .llr_user       ('0),
    .llr_symbol     ('0),
    .llr_subcarrier ('0),
    .llr_last       ('0),
    .part1_valid    (1'b0),
    .part1_ready    (),
    .part1_data     ('0),
    .dat_valid      (),
    .dat_ready      ('1),
    .dat_data       (),
    .dat_tag        (),
    .uci_valid      (),
    .uci_ready      ('1),
    .uci_data       (),
    .uci_tag        (),
    .apb_psel       (1'b0),
    .apb_penable    (1'b0),
    .apb_pwrite     (1'b0),
    .apb_paddr      ('0),
    .apb_pwdata     ('0),
    .apb_prdata     (),
    .apb_pready     (),
    .apb_pslverr    ()
  );

endmodule
