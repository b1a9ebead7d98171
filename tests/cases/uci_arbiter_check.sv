`timescale 1ns/1ps

module uci_arbiter_check
  import uci_pkg::*;
#(
  parameter int SLICE = 0
)
(
  input  logic                                 clk,
  input  logic                                 rst_n,

  input  logic                                 job_valid,
  input  logic                                 job_urgent,

  input  logic [BANKS-1:0]                     first_request,
  input  logic [BANK_ADDR_BITS-1:0]            first_address,
  input  logic [WORD_BITS-1:0]                 first_data,
  input  logic [BANKS-1:0]                     second_request,
  input  logic [BANK_ADDR_BITS-1:0]            second_address,
  input  logic [WORD_BITS-1:0]                 second_data,
  input  logic [BANKS-1:0]                     read_request,
  input  logic [BANK_ADDR_BITS-1:0]            read_address,
  input  logic                                 first_grant,
  input  logic                                 second_grant,
  input  logic                                 read_grant,
  input  logic [BANKS-1:0]                     bank_enable,
  input  logic [BANKS-1:0]                     bank_write,
  input  logic [BANKS-1:0][BANK_ADDR_BITS-1:0] bank_address,
  input  logic [BANKS-1:0][WORD_BITS-1:0]      bank_write_data,

  output int                                   failures,
  output int                                   urgent_first,
  output int                                   urgent_second,
  output int                                   urgent_in_a_row,
  output int                                   held_behind,
  output int                                   plain_meetings,
  output int                                   longest_refusal
);

  // the oldest write may be refused three cycles in a row and no more
  localparam int REFUSAL_LIMIT = 3;

  longint cycle;
  bit urgent;
  int refusals;
  int streak;
  int bound_messages;
  bit met_before;

  initial begin
    cycle = 0;
    urgent = 0;
    refusals = 0;
    streak = 0;
    bound_messages = 0;
    met_before = 0;
    failures = 0;
    urgent_first = 0;
    urgent_second = 0;
    urgent_in_a_row = 0;
    held_behind = 0;
    plain_meetings = 0;
    longest_refusal = 0;
  end

  function automatic void fail(string message);
    failures++;
    if (failures <= 20) $display("ERROR at cycle %0d: slice %0d bank arbiter: %s", cycle, SLICE, message);
  endfunction

  always @(posedge clk) begin
    bit read_on;
    bit beats;
    bit first_loses;
    bit want_first;
    bit want_second;
    bit want_read;
    bit meets;

    cycle++;
    if (rst_n !== 1'b1) begin
      refusals = 0;
      streak = 0;
      met_before = 0;
    end else if ($isunknown({first_request, second_request, read_request})) begin
      fail("unknown request");
    end else begin
      // expected grants
      read_on = read_request != '0;
      beats = urgent && read_on;
      first_loses = first_request != '0 && beats && (first_request & read_request) != '0 &&
                    refusals < REFUSAL_LIMIT;
      want_first = first_request != '0 && !first_loses;
      want_second = second_request != '0 && (second_request & first_request) == '0 && !first_loses &&
                    !(beats && (second_request & read_request) != '0);
      want_read = read_on && !(want_first && (first_request & read_request) != '0) &&
                  !(want_second && (second_request & read_request) != '0);

      if (first_grant !== want_first || second_grant !== want_second || read_grant !== want_read)
        fail($sformatf("grants first %b second %b read %b, expected %b %b %b (requests %b %b %b, urgent %0b, %0d refusals before)",
                       first_grant, second_grant, read_grant, want_first, want_second, want_read,
                       first_request, second_request, read_request, urgent, refusals));

      // macro pins of the winners
      for (int b = 0; b < BANKS; b++) begin
        bit writes_first;
        bit writes_second;
        bit reads;
        writes_first = want_first && first_request[b];
        writes_second = want_second && second_request[b];
        reads = want_read && read_request[b];
        if (bank_enable[b] !== (writes_first || writes_second || reads) ||
            bank_write[b] !== (writes_first || writes_second))
          fail($sformatf("bank %0d enable %b write %b, expected %b %b", b, bank_enable[b], bank_write[b],
                         writes_first || writes_second || reads, writes_first || writes_second));
        else if (writes_first && (bank_address[b] !== first_address || bank_write_data[b] !== first_data))
          fail($sformatf("bank %0d does not take the oldest write's address and data", b));
        else if (writes_second && (bank_address[b] !== second_address || bank_write_data[b] !== second_data))
          fail($sformatf("bank %0d does not take the second write's address and data", b));
        else if (reads && bank_address[b] !== read_address)
          fail($sformatf("bank %0d does not take the read address", b));
      end

      // the bound, from the grants that the design gave
      if (first_request != '0 && first_grant !== 1'b1) streak++;
      else streak = 0;
      if (streak > longest_refusal) begin
        longest_refusal = streak;
        $display("[%0d] slice %0d: longest run of refusals of the oldest write now %0d cycles", cycle, SLICE, streak);
      end
      if (streak == REFUSAL_LIMIT + 1) begin
        failures++;
        bound_messages++;
        if (bound_messages <= 5)
          $display("ERROR at cycle %0d: slice %0d bank arbiter: oldest write refused %0d cycles in a row", cycle, SLICE, streak);
      end

      if (first_loses) refusals++;
      else refusals = 0;

      // meetings of the read and a write on one bank
      meets = read_on && ((first_request | second_request) & read_request) != '0;
      if (beats && (first_request & read_request) != '0) urgent_first++;
      if (beats && (second_request & read_request) != '0) urgent_second++;
      if (beats && meets && met_before) urgent_in_a_row++;
      if (first_loses && second_request != '0 && (second_request & (first_request | read_request)) == '0)
        held_behind++;
      if (!urgent && meets) plain_meetings++;
      met_before = beats && meets;
    end

    // loaded with the job register, so it applies from the next cycle
    if (job_valid === 1'b1) urgent = job_urgent === 1'b1;
  end

endmodule
