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

  // a word leaves only once it is known whether it ends its pass
  input  logic                             seal,
  input  logic [1:0]                       seal_entry,
  input  logic                             seal_end,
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

  localparam int DEPTH = 3;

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

  logic [1:0]                        head;
  logic [1:0]                        tail;
  logic [1:0]                        count;
  logic                              pop;
  logic [WORD_BITS-1:0]              selected_data;
  logic [WORD_BITS-1:0]              head_data;
  logic                              head_spare;
  logic                              head_blank;
  logic                              head_y;

  function automatic logic [1:0] advance(input logic [1:0] pointer);
    return (pointer == 2'(DEPTH - 1)) ? 2'd0 : pointer + 2'd1;
  endfunction

  assign allocate_entry = tail;
  assign space = count < 2'(DEPTH);

  // read data straight from the banks into the buffer
  always_comb begin
    selected_data = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (capture_bank[b]) begin
        selected_data = selected_data | read_data[b];
      end
    end
  end

  assign pop = ro_valid && ro_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used <= '0;
      filled <= '0;
      csi2 <= '0;
      sealed <= '0;
      ends <= '0;
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      for (int e = 0; e < DEPTH; e++) begin
        if (allocate && tail == 2'(e)) begin
          used[e] <= 1'b1;
          filled[e] <= 1'b0;
          csi2[e] <= allocate_csi2;
          sealed[e] <= allocate_sealed;
          ends[e] <= allocate_end;
        end else begin
          if (pop && head == 2'(e)) begin
            used[e] <= 1'b0;
          end
          if (capture && capture_entry == 2'(e)) begin
            filled[e] <= 1'b1;
          end
          if ((seal && seal_entry == 2'(e)) || (fix && fix_seal && fix_entry == 2'(e))) begin
            sealed[e] <= 1'b1;
            ends[e] <= (seal && seal_entry == 2'(e) && seal_end) || (fix && fix_seal && fix_entry == 2'(e) && fix_end);
          end
        end
      end
      if (allocate) begin
        tail <= advance(tail);
      end
      if (pop) begin
        head <= advance(head);
      end
      count <= count + 2'(allocate) - 2'(pop);
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (allocate && tail == 2'(e)) begin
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
      if (head == 2'(e)) begin
        ro_valid = used[e] && filled[e] && sealed[e];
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
