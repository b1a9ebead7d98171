module uci_read_buffer
  import uci_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // an entry is reserved when its bank read is granted
  input  logic                             allocate,
  input  logic                             allocate_csi2,
  input  logic [SYMBOL_BITS-1:0]           allocate_symbol,
  input  logic [SC_BITS-1:0]               allocate_ordinal,
  input  logic [LOCAL_BITS-1:0]            allocate_user,
  input  logic [SLOT_BITS-1:0]             allocate_slot,
  input  logic                             allocate_urgent,
  input  logic                             allocate_sealed,
  input  logic                             allocate_end,
  input  logic                             allocate_spare,
  input  logic                             allocate_blank,
  input  logic                             allocate_y,
  output logic [1:0]                       allocate_entry,
  output logic                             space,

  // read data, one cycle after the bank read
  input  logic                             capture,
  input  logic [1:0]                       capture_entry,
  input  logic [BANKS-1:0]                 capture_bank,
  input  logic [BANKS-1:0][WORD_BITS-1:0]  read_data,

  // a word leaves only once it is known whether it is the last of its kind
  input  logic                             seal_uci,
  input  logic [1:0]                       seal_uci_entry,
  input  logic                             seal_uci_end,
  input  logic                             seal_data,
  input  logic [1:0]                       seal_data_entry,
  input  logic                             seal_data_end,
  input  logic                             fix,
  input  logic [1:0]                       fix_entry,
  input  logic [SYMBOL_BITS-1:0]           fix_symbol,
  input  logic                             fix_seal,
  input  logic                             fix_end,

  output logic                             ro_valid,
  input  logic                             ro_ready,
  output logic                             ro_csi2,
  output logic [WORD_BITS-1:0]             ro_data,
  output logic [LOCAL_BITS-1:0]            ro_user,
  output logic [SYMBOL_BITS-1:0]           ro_symbol,
  output logic [SC_BITS-1:0]               ro_ordinal,
  output logic [SLOT_BITS-1:0]             ro_slot,
  output logic                             ro_urgent,
  output logic                             ro_end
);

  localparam int DEPTH = 4;

  logic [DEPTH-1:0]                  used;
  logic [DEPTH-1:0]                  filled;
  logic [DEPTH-1:0]                  sealed;
  logic [DEPTH-1:0]                  ends;
  logic [DEPTH-1:0]                  csi2;
  logic [DEPTH-1:0][SYMBOL_BITS-1:0] symbol;
  logic [DEPTH-1:0][SC_BITS-1:0]     ordinal;
  logic [DEPTH-1:0][LOCAL_BITS-1:0]  user;
  logic [DEPTH-1:0][SLOT_BITS-1:0]   slot;
  logic [DEPTH-1:0]                  urgent;
  logic [DEPTH-1:0][WORD_BITS-1:0]   data;
  logic [DEPTH-1:0]                  spare;
  logic [DEPTH-1:0]                  blank;
  logic [DEPTH-1:0]                  take_y;

  logic [DEPTH-1:0][DEPTH-1:0]       older;
  logic [DEPTH-1:0]                  eligible;
  logic [DEPTH-1:0]                  pick;
  logic [DEPTH-1:0]                  seal_hit;
  logic [DEPTH-1:0]                  seal_last;
  logic [1:0]                        free_entry;
  logic                              pop;
  logic [WORD_BITS-1:0]              selected_data;
  logic [WORD_BITS-1:0]              head_data;
  logic                              head_spare;
  logic                              head_blank;
  logic                              head_y;

  // a new word takes the lowest free entry
  always_comb begin
    free_entry = 2'(DEPTH - 1);
    for (int e = DEPTH - 1; e >= 0; e--) begin
      if (!used[e]) begin
        free_entry = 2'(e);
      end
    end
  end

  assign allocate_entry = free_entry;
  assign space = !(&used);

  // read data straight from the banks into the buffer
  always_comb begin
    selected_data = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (capture_bank[b]) begin
        selected_data = selected_data | read_data[b];
      end
    end
  end

  // the oldest sealed word leaves first, and no word passes an older one of its own kind
  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      eligible[e] = used[e] && filled[e] && sealed[e];
    end
    for (int e = 0; e < DEPTH; e++) begin
      pick[e] = eligible[e];
      for (int f = 0; f < DEPTH; f++) begin
        if (f != e && used[f] && older[f][e] && (csi2[f] == csi2[e] || eligible[f])) begin
          pick[e] = 1'b0;
        end
      end
    end
  end

  assign pop = ro_valid && ro_ready;

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      seal_hit[e] = (seal_uci && seal_uci_entry == 2'(e)) || (seal_data && seal_data_entry == 2'(e))
                 || (fix && fix_seal && fix_entry == 2'(e));
      seal_last[e] = (seal_uci && seal_uci_entry == 2'(e) && seal_uci_end)
                  || (seal_data && seal_data_entry == 2'(e) && seal_data_end)
                  || (fix && fix_seal && fix_entry == 2'(e) && fix_end);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used <= '0;
      filled <= '0;
      csi2 <= '0;
      sealed <= '0;
      ends <= '0;
    end else begin
      for (int e = 0; e < DEPTH; e++) begin
        if (allocate && free_entry == 2'(e)) begin
          used[e] <= 1'b1;
          filled[e] <= 1'b0;
          csi2[e] <= allocate_csi2;
          sealed[e] <= allocate_sealed;
          ends[e] <= allocate_end;
        end else begin
          if (pop && pick[e]) begin
            used[e] <= 1'b0;
          end
          if (capture && capture_entry == 2'(e)) begin
            filled[e] <= 1'b1;
          end
          if (seal_hit[e]) begin
            sealed[e] <= 1'b1;
            ends[e] <= seal_last[e];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (allocate && free_entry == 2'(e)) begin
        for (int f = 0; f < DEPTH; f++) begin
          older[f][e] <= (f != e) && used[f];
          older[e][f] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (allocate && free_entry == 2'(e)) begin
        symbol[e] <= allocate_symbol;
        ordinal[e] <= allocate_ordinal;
        user[e] <= allocate_user;
        slot[e] <= allocate_slot;
        urgent[e] <= allocate_urgent;
        spare[e] <= allocate_spare;
        blank[e] <= allocate_blank;
        take_y[e] <= allocate_y;
      end else if (fix && fix_entry == 2'(e)) begin
        symbol[e] <= fix_symbol;
      end
      if (capture && capture_entry == 2'(e)) begin
        data[e] <= selected_data;
      end
    end
  end

  // head word
  always_comb begin
    ro_valid = 1'b0;
    ro_csi2 = 1'b0;
    head_data = data[0];
    head_spare = spare[0];
    head_blank = blank[0];
    head_y = take_y[0];
    ro_user = user[0];
    ro_symbol = symbol[0];
    ro_ordinal = ordinal[0];
    ro_slot = slot[0];
    ro_urgent = urgent[0];
    ro_end = 1'b0;
    for (int e = 0; e < DEPTH; e++) begin
      if (pick[e]) begin
        ro_valid = 1'b1;
        ro_csi2 = csi2[e];
        head_data = data[e];
        head_spare = spare[e];
        head_blank = blank[e];
        head_y = take_y[e];
        ro_user = user[e];
        ro_symbol = symbol[e];
        ro_ordinal = ordinal[e];
        ro_slot = slot[e];
        ro_urgent = urgent[e];
        ro_end = ends[e];
      end
    end
  end

  // placeholder LLRs of a one- or two-bit CSI part 2; LLR 7 may hold the kept y LLR
  always_comb begin
    ro_data = head_data;
    if (head_spare) begin
      ro_data[63:56] = '0;
    end
    if (head_blank) begin
      ro_data[63:16] = '0;
    end
    if (head_y) begin
      ro_data[15:8] = head_spare ? head_data[63:56] : 8'd0;
    end
  end

endmodule
