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
  output logic [UCI_TAG_BITS-1:0] uci_tag,

  // the slice's input waits on these words
  output logic                    uci_priority
);

  // the output register is the sixteenth word
  localparam int WORDS = 16;
  localparam int HELD_LIMIT = 4;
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
  logic [4:0]              direct_count;
  logic                    direct_in;
  logic                    direct_out;

  // direct words first
  // a held word waits a cycle where a direct one would stop the classifier, because the slice
  // has no spare input rate to win that cycle back. Held words also enter only below HELD_LIMIT
  // words, so that the rest of the FIFO always has room for a burst of direct words: 16 in 16
  // cycles, drained at one word in four by the merge, leave 12 waiting. While a write of the next
  // slot waits at the head of the write queue for the readout, the input stops four entries later
  // in any case, and the held words may then use the whole FIFO.
  assign full         = total == 5'(WORDS);
  assign direct_ready = !full;
  assign held_ready   = !full && ((total < 5'(HELD_LIMIT)) || write_waiting) && !direct_valid;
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

  // direct words in the FIFO, or a write that waits for the walk, give the merge a reason to
  // treat this slice's held words as it treats direct ones, because the input depends on them
  assign direct_in  = direct_valid && direct_ready;
  assign direct_out = uci_valid && uci_ready && (tag_kept[4:3] != KIND_CSI2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      direct_count <= '0;
      uci_priority <= 1'b0;
    end else begin
      direct_count <= direct_count + 5'(direct_in) - 5'(direct_out);
      uci_priority <= (direct_count + 5'(direct_in) - 5'(direct_out) != '0) || write_waiting;
    end
  end

endmodule
