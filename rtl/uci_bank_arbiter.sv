module uci_bank_arbiter
  import uci_pkg::*;
(
  // the two oldest writes and the readout, one-hot by bank
  input  logic [BANKS-1:0]                     first_request,
  input  logic [BANK_ADDR_BITS-1:0]            first_address,
  input  logic [WORD_BITS-1:0]                 first_data,
  input  logic [BANKS-1:0]                     second_request,
  input  logic [BANK_ADDR_BITS-1:0]            second_address,
  input  logic [WORD_BITS-1:0]                 second_data,
  input  logic                                 read_valid,
  input  logic [BANKS-1:0]                     read_bank,
  input  logic [BANK_ADDR_BITS-1:0]            read_address,

  output logic                                 first_grant,
  output logic                                 second_grant,
  output logic                                 read_grant,

  // macro pins
  output logic [BANKS-1:0]                     bank_enable,
  output logic [BANKS-1:0]                     bank_write,
  output logic [BANKS-1:0][BANK_ADDR_BITS-1:0] bank_address,
  output logic [BANKS-1:0][WORD_BITS-1:0]      bank_write_data
);

  logic [BANKS-1:0] read_request;
  logic [BANKS-1:0] first_wins;
  logic [BANKS-1:0] second_wins;
  logic [BANKS-1:0] write_holds;
  logic [BANKS-1:0] read_wins;

  // the read's term by bank, one net in synthesis so that the late change can give it its own
  // form
  (* keep *) logic [BANKS-1:0] read_free;

  assign read_request = read_valid ? read_bank : '0;

  // older write first
  assign first_wins  = first_request;
  assign second_wins = second_request & ~first_request;

  // read against write
  // every write wins its bank in this revision
  assign write_holds = first_wins | second_wins;
  assign read_free   = ~write_holds;
  assign read_wins   = read_request & read_free;

  assign first_grant  = |first_wins;
  assign second_grant = |second_wins;
  assign read_grant   = |read_wins;

  // pins, driven in the request cycle
  // The address takes the read's term first, so that a change of who wins a bank changes only
  // that term. A bank that no one enables takes the second write's address.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_enable[b] = write_holds[b] | read_wins[b];
      bank_write[b] = write_holds[b];
      if (read_wins[b]) begin
        bank_address[b] = read_address;
      end else if (first_request[b]) begin
        bank_address[b] = first_address;
      end else begin
        bank_address[b] = second_address;
      end
      bank_write_data[b] = second_wins[b] ? second_data : first_data;
    end
  end

endmodule
