module uci_dispatch_queue
  import uci_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // classified and descrambled words
  input  logic                    s1_valid,
  input  logic [LOCAL_BITS-1:0]   s1_user,
  input  logic [SYMBOL_BITS-1:0]  s1_symbol,
  input  logic [SC_BITS-1:0]      s1_subcarrier,
  input  logic                    s1_last,
  input  logic                    s1_region_last,
  input  logic                    s1_first,
  input  logic [SLOT_BITS-1:0]    s1_slot,
  input  logic                    s1_bad,
  input  logic                    s1_to_uci,
  input  logic                    s1_csi1,
  input  logic                    s1_to_data,
  input  logic                    s1_write,
  input  logic                    s1_erase,
  input  logic [WORD_BITS-1:0]    s1_llrs,
  output logic                    room,

  // every word to the store
  output logic                    fe_valid,
  input  logic                    fe_ready,
  output logic [LOCAL_BITS-1:0]   fe_user,
  output logic                    fe_first,
  output logic [SLOT_BITS-1:0]    fe_slot,
  output logic                    fe_last,
  output logic                    fe_bad,
  output logic                    fe_write,
  output logic [WORD_BITS-1:0]    fe_data,

  // direct UL-SCH and UCI words
  output logic                    data_valid,
  input  logic                    data_ready,
  output logic                    uci_valid,
  input  logic                    uci_ready,
  output logic                    word_csi1,
  output logic [LOCAL_BITS-1:0]   word_user,
  output logic [SYMBOL_BITS-1:0]  word_symbol,
  output logic [SC_BITS-1:0]      word_subcarrier,
  output logic                    word_last,
  output logic [SLOT_BITS-1:0]    word_slot,
  output logic [WORD_BITS-1:0]    word_llrs
);

  // the classified stage and two words behind it keep a word moving every cycle
  localparam int DEPTH = 3;

  logic [LOCAL_BITS-1:0]  entry_user       [DEPTH];
  logic [SYMBOL_BITS-1:0] entry_symbol     [DEPTH];
  logic [SC_BITS-1:0]     entry_subcarrier [DEPTH];
  logic                   entry_last       [DEPTH];
  logic                   entry_region_last [DEPTH];
  logic                   entry_first      [DEPTH];
  logic [SLOT_BITS-1:0]   entry_slot       [DEPTH];
  logic                   entry_bad        [DEPTH];
  logic                   entry_to_uci     [DEPTH];
  logic                   entry_csi1       [DEPTH];
  logic                   entry_to_data    [DEPTH];
  logic                   entry_write      [DEPTH];
  logic                   entry_erase      [DEPTH];
  logic [WORD_BITS-1:0]   entry_llrs       [DEPTH];

  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [1:0] count;
  logic       head_valid;
  logic       store_done;
  logic       data_done;
  logic       uci_done;
  logic       store_taken;
  logic       data_taken;
  logic       uci_taken;
  logic       retire;

  // the pop upstream depends on registers only
  assign room = (count + 2'(s1_valid)) < 2'(DEPTH);

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      entry_user[write_pointer]       <= s1_user;
      entry_symbol[write_pointer]     <= s1_symbol;
      entry_subcarrier[write_pointer] <= s1_subcarrier;
      entry_last[write_pointer]       <= s1_last;
      entry_region_last[write_pointer] <= s1_region_last;
      entry_first[write_pointer]      <= s1_first;
      entry_slot[write_pointer]       <= s1_slot;
      entry_bad[write_pointer]        <= s1_bad;
      entry_to_uci[write_pointer]     <= s1_to_uci;
      entry_csi1[write_pointer]       <= s1_csi1;
      entry_to_data[write_pointer]    <= s1_to_data;
      entry_write[write_pointer]      <= s1_write;
      entry_erase[write_pointer]      <= s1_erase;
      entry_llrs[write_pointer]       <= s1_llrs;
    end
  end

  // head word, forked to up to three destinations
  assign head_valid = count != '0;

  assign fe_valid  = head_valid && !store_done;
  assign fe_user   = entry_user[read_pointer];
  assign fe_first  = entry_first[read_pointer];
  assign fe_slot   = entry_slot[read_pointer];
  assign fe_last   = entry_region_last[read_pointer];
  assign fe_bad    = entry_bad[read_pointer];
  assign fe_write  = entry_write[read_pointer];
  assign fe_data   = entry_erase[read_pointer] ? '0 : entry_llrs[read_pointer];

  assign data_valid      = head_valid && entry_to_data[read_pointer] && !data_done;
  assign uci_valid       = head_valid && entry_to_uci[read_pointer] && !uci_done;
  assign word_csi1       = entry_csi1[read_pointer];
  assign word_user       = entry_user[read_pointer];
  assign word_symbol     = entry_symbol[read_pointer];
  assign word_subcarrier = entry_subcarrier[read_pointer];
  assign word_last       = entry_last[read_pointer];
  assign word_slot       = entry_slot[read_pointer];
  assign word_llrs       = entry_llrs[read_pointer];

  assign store_taken = store_done || (fe_valid && fe_ready);
  assign data_taken  = !entry_to_data[read_pointer] || data_done || (data_valid && data_ready);
  assign uci_taken   = !entry_to_uci[read_pointer] || uci_done || (uci_valid && uci_ready);
  assign retire      = head_valid && store_taken && data_taken && uci_taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      store_done <= 1'b0;
      data_done <= 1'b0;
      uci_done <= 1'b0;
    end else begin
      if (s1_valid) begin
        write_pointer <= (write_pointer == 2'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (retire) begin
        read_pointer <= (read_pointer == 2'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count + 2'(s1_valid) - 2'(retire);
      if (retire) begin
        store_done <= 1'b0;
        data_done <= 1'b0;
        uci_done <= 1'b0;
      end else begin
        store_done <= store_taken && head_valid;
        data_done <= data_done || (data_valid && data_ready);
        uci_done <= uci_done || (uci_valid && uci_ready);
      end
    end
  end

  // assertions start once this block has been reset, because a random power-up state means nothing
  // until then; a 16-bit mark is unlikely to come up by chance
  logic [15:0] checks_armed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 16'hC35A;
    end
  end

  no_overrun: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || checks_armed !== 16'hC35A) s1_valid |-> count < 2'(DEPTH) || retire);

endmodule
