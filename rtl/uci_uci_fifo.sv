module uci_uci_fifo
  import uci_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // held CSI part-2 words, and a write that waits for them at the head of the write queue
  input  logic                    held_valid,
  input  logic                    write_waiting,
  output logic                    held_ready,
  input  logic [LOCAL_BITS-1:0]   held_user,
  input  logic [SYMBOL_BITS-1:0]  held_symbol,
  input  logic [SC_BITS-1:0]      held_ordinal,
  input  logic [SLOT_BITS-1:0]    held_slot,
  input  logic                    held_urgent,
  input  logic                    held_end,
  input  logic [WORD_BITS-1:0]    held_llrs,

  // direct HARQ-ACK and CSI part-1 words
  input  logic                    direct_valid,
  output logic                    direct_ready,
  input  logic                    direct_csi1,
  input  logic [LOCAL_BITS-1:0]   direct_user,
  input  logic [SYMBOL_BITS-1:0]  direct_symbol,
  input  logic [SC_BITS-1:0]      direct_subcarrier,
  input  logic [SLOT_BITS-1:0]    direct_slot,
  input  logic                    direct_last,
  input  logic [WORD_BITS-1:0]    direct_llrs,

  output logic                    uci_valid,
  input  logic                    uci_ready,
  output logic [WORD_BITS-1:0]    uci_data,
  output logic [UCI_TAG_BITS-1:0] uci_tag
);

  // the output register is the sixteenth word
  localparam int WORDS = 16;
  localparam int STORE = WORDS - 1;
  localparam int TAG_KEPT = UCI_TAG_BITS - 3;
  localparam int ENTRY_BITS = WORD_BITS + TAG_KEPT;

  logic [ENTRY_BITS-1:0] entry [STORE];
  logic [3:0]            write_pointer;
  logic [3:0]            read_pointer;
  logic [3:0]            stored;
  logic [4:0]            total;

  logic                    full;
  logic                    write;
  logic [WORD_BITS-1:0]    incoming_data;
  logic [TAG_KEPT-1:0]     incoming_tag;
  logic [TAG_KEPT-1:0]     tag_kept;
  logic                    bypass;
  logic                    store;
  logic                    unload;

  // direct words first
  // a held word waits a cycle where a direct one would stop the classifier, because the slice
  // has no spare input rate to win that cycle back. A held word also enters only an empty FIFO,
  // so that a burst of direct words finds at most one held word ahead of it. At the merge such a
  // held word can wait up to twelve cycles behind urgent words, and the burst (16 words in 16
  // cycles, then drained at one word in four) still fits. While a write of the next slot waits
  // at the head of the write queue for the readout, the input stops four entries later in any
  // case, and the held words may then use the whole FIFO.
  assign full         = total == 5'(WORDS);
  assign direct_ready = !full;
  assign held_ready   = !full && ((total == '0) || write_waiting) && !direct_valid;
  assign write        = (direct_valid && direct_ready) || (held_valid && held_ready);

  always_comb begin
    if (direct_valid) begin
      incoming_data = direct_llrs;
      incoming_tag  = {direct_last, 1'b0, direct_slot, direct_subcarrier, direct_symbol,
                       direct_csi1 ? KIND_CSI1 : KIND_ACK, direct_user};
    end else begin
      incoming_data = held_llrs;
      incoming_tag  = {held_end, held_urgent, held_slot, held_ordinal, held_symbol, KIND_CSI2, held_user};
    end
  end

  // an empty FIFO loads the output register at once; uci_ready only steers the unload
  assign bypass = write && !uci_valid && (stored == '0);
  assign store  = write && !bypass;
  assign unload = (!uci_valid || uci_ready) && (stored != '0);

  always_ff @(posedge clk) begin
    if (store) begin
      entry[write_pointer] <= {incoming_tag, incoming_data};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
      total <= '0;
      uci_valid <= 1'b0;
    end else begin
      if (store) begin
        write_pointer <= (write_pointer == 4'(STORE - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (unload) begin
        read_pointer <= (read_pointer == 4'(STORE - 1)) ? '0 : read_pointer + 1'b1;
      end
      stored <= stored + 4'(store) - 4'(unload);
      total <= total + 5'(write) - 5'(uci_valid && uci_ready);
      if (bypass || unload) begin
        uci_valid <= 1'b1;
      end else if (uci_ready) begin
        uci_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (unload) begin
      {tag_kept, uci_data} <= entry[read_pointer];
    end else if (bypass) begin
      {tag_kept, uci_data} <= {incoming_tag, incoming_data};
    end
  end

  // the top fills the low user bits with the slice number
  assign uci_tag = {tag_kept, 3'b000};

endmodule
