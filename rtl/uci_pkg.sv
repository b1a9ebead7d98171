package uci_pkg;

  // sizing
  localparam int SLICES = 8;
  localparam int STREAMS = 8;
  localparam int USERS_PER_SLICE = 3;
  localparam int NUM_USERS = SLICES * USERS_PER_SLICE;
  localparam int BANKS = 8;
  localparam int BANK_WORDS = 256;
  localparam int REGION_WORDS = BANK_WORDS / USERS_PER_SLICE;
  localparam int REGION_CANDIDATES = REGION_WORDS * BANKS;
  localparam int RANKS = 4;

  // field widths
  localparam int USER_BITS = 6;
  localparam int LOCAL_BITS = 3;
  localparam int SLICE_BITS = 3;
  localparam int SYMBOL_BITS = 4;
  localparam int SC_BITS = 12;
  localparam int PRB_BITS = 9;
  localparam int WORD_BITS = 64;
  localparam int BANK_ADDR_BITS = 8;
  localparam int INDEX_BITS = 10;
  localparam int RING_BITS = 10;
  localparam int SLOT_BITS = 2;
  localparam int TIME_BITS = 16;
  localparam int COUNT_BITS = 13;
  localparam int PAYLOAD_BITS = 11;

  // slice input buffer, as deep as the credit loop
  localparam int IN_DEPTH = 8;

  // output tags
  localparam int DAT_TAG_BITS = 24;
  localparam int UCI_TAG_BITS = 28;

  // configuration bus
  localparam int CFG_ADDR_BITS = 8;

  // register kinds on the UCI stream
  typedef enum logic [1:0] {
    KIND_ACK  = 2'd0,
    KIND_CSI1 = 2'd1,
    KIND_CSI2 = 2'd2
  } uci_kind_t;

  // HARQ-ACK size classes
  typedef enum logic [1:0] {
    ACK_NONE = 2'd0,
    ACK_ONE  = 2'd1,
    ACK_TWO  = 2'd2,
    ACK_MANY = 2'd3
  } ack_mode_t;

  // where one class of REs ends
  typedef struct packed {
    logic                   used;
    logic [SYMBOL_BITS-1:0] end_symbol;
    logic [SC_BITS-1:0]     end_count;
    logic [SC_BITS-1:0]     end_stride;
  } class_span_t;

  // per-slot placement summary
  typedef struct packed {
    logic [PRB_BITS-1:0]    prb;
    logic [13:0]            data_symbols;
    logic [SYMBOL_BITS-1:0] first_symbol;
    logic [SYMBOL_BITS-1:0] ack_start;
    ack_mode_t              ack_mode;
    class_span_t            rvd;
    class_span_t            ack;
    class_span_t            csi1;
    class_span_t [RANKS-1:0] csi2;
  } placement_t;

endpackage
