`timescale 1ns/1ps

module uci_arbiter_tb;

  import uci_pkg::*;

  typedef enum {READ_WALKS, READ_STAYS, READ_JUMPS} read_mode_t;

  typedef struct {
    int                        bank;
    logic [BANK_ADDR_BITS-1:0] address;
    logic [WORD_BITS-1:0]      data;
  } write_t;

  logic                                 clk;
  logic                                 rst_n;
  logic                                 job_valid;
  logic                                 job_urgent;
  logic [BANKS-1:0]                     first_request;
  logic [BANK_ADDR_BITS-1:0]            first_address;
  logic [WORD_BITS-1:0]                 first_data;
  logic [BANKS-1:0]                     second_request;
  logic [BANK_ADDR_BITS-1:0]            second_address;
  logic [WORD_BITS-1:0]                 second_data;
  logic                                 read_valid;
  logic [BANKS-1:0]                     read_one_hot;
  logic [BANKS-1:0]                     read_request;
  logic [BANK_ADDR_BITS-1:0]            read_address;
  logic                                 first_grant;
  logic                                 second_grant;
  logic                                 read_grant;
  logic [BANKS-1:0]                     bank_enable;
  logic [BANKS-1:0]                     bank_write;
  logic [BANKS-1:0][BANK_ADDR_BITS-1:0] bank_address;
  logic [BANKS-1:0][WORD_BITS-1:0]      bank_write_data;

  int failures;
  int urgent_first;
  int urgent_second;
  int urgent_in_a_row;
  int held_behind;
  int plain_meetings;
  int longest_refusal;

  uci_bank_arbiter dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .job_valid       (job_valid),
    .job_urgent      (job_urgent),
    .first_request   (first_request),
    .first_address   (first_address),
    .first_data      (first_data),
    .second_request  (second_request),
    .second_address  (second_address),
    .second_data     (second_data),
    .read_valid      (read_valid),
    .read_bank       (read_one_hot),
    .read_address    (read_address),
    .first_grant     (first_grant),
    .second_grant    (second_grant),
    .read_grant      (read_grant),
    .bank_enable     (bank_enable),
    .bank_write      (bank_write),
    .bank_address    (bank_address),
    .bank_write_data (bank_write_data)
  );

  uci_arbiter_check check (
    .clk             (clk),
    .rst_n           (rst_n),
    .job_valid       (job_valid),
    .job_urgent      (job_urgent),
    .first_request   (first_request),
    .first_address   (first_address),
    .first_data      (first_data),
    .second_request  (second_request),
    .second_address  (second_address),
    .second_data     (second_data),
    .read_request    (read_request),
    .read_address    (read_address),
    .first_grant     (first_grant),
    .second_grant    (second_grant),
    .read_grant      (read_grant),
    .bank_enable     (bank_enable),
    .bank_write      (bank_write),
    .bank_address    (bank_address),
    .bank_write_data (bank_write_data),
    .failures        (failures),
    .urgent_first    (urgent_first),
    .urgent_second   (urgent_second),
    .urgent_in_a_row (urgent_in_a_row),
    .held_behind     (held_behind),
    .plain_meetings  (plain_meetings),
    .longest_refusal (longest_refusal)
  );

  // stimulus state
  write_t     queue[$];
  bit         reading;
  int         read_bank;
  read_mode_t read_mode;
  int         write_percent;
  int         same_bank_percent;
  int         errors;
  int         seed;

  initial begin
    clk = 1'b0;
    forever #0.588 clk = ~clk;
  end

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) $display("ERROR at cycle %0d: %s", check.cycle, message);
  endfunction

  function automatic write_t new_write(int bank);
    write_t write;
    write.bank = bank;
    write.address = BANK_ADDR_BITS'($urandom);
    write.data = {$urandom, $urandom};
    return write;
  endfunction

  // requests are driven after the falling edge, as the write queue and readout drive them
  // from their registers
  always @(negedge clk) begin
    first_request = '0;
    second_request = '0;
    read_request = '0;
    first_address = '0;
    first_data = '0;
    second_address = '0;
    second_data = '0;
    if (queue.size() > 0) begin
      first_request[queue[0].bank] = 1'b1;
      first_address = queue[0].address;
      first_data = queue[0].data;
    end
    if (queue.size() > 1) begin
      second_request[queue[1].bank] = 1'b1;
      second_address = queue[1].address;
      second_data = queue[1].data;
    end
    read_valid = reading;
    read_one_hot = '0;
    read_one_hot[read_bank] = 1'b1;
    if (reading) read_request[read_bank] = 1'b1;
    read_address = BANK_ADDR_BITS'(read_bank * 3);
  end

  // the second write retires only with the oldest, as in the write queue
  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      if (first_grant === 1'b1 && queue.size() > 0) begin
        if (second_grant === 1'b1 && queue.size() > 1) void'(queue.pop_front());
        void'(queue.pop_front());
      end
      if (reading && read_grant === 1'b1) begin
        case (read_mode)
          READ_WALKS: read_bank = (read_bank + 1) % BANKS;
          READ_JUMPS: read_bank = $urandom_range(BANKS - 1);
          default: ;
        endcase
      end
      while (queue.size() < 4 && $urandom_range(99) < write_percent)
        queue.push_back(new_write($urandom_range(99) < same_bank_percent ? read_bank : $urandom_range(BANKS - 1)));
    end
  end

  task automatic start_job(bit urgent);
    @(negedge clk);
    job_valid = 1'b1;
    job_urgent = urgent;
    @(negedge clk);
    job_valid = 1'b0;
    job_urgent = 1'b0;
  endtask

  task automatic run(int cycles, read_mode_t mode, int writes, int same_bank);
    read_mode = mode;
    write_percent = writes;
    same_bank_percent = same_bank;
    repeat (cycles) @(posedge clk);
  endtask

  // a read that keeps one bank against a full queue of writes to that bank, which the readout's
  // walk never does, so only here does the oldest write meet the refusal limit
  task automatic held_read(bit urgent, int bank);
    int streak_before;
    int meetings_before;
    reading = 0;
    queue.delete();
    start_job(urgent);
    read_bank = bank;
    reading = 1;
    streak_before = longest_refusal;
    meetings_before = plain_meetings;
    run(64, READ_STAYS, 100, 100);
    if (urgent && longest_refusal != 3)
      fail($sformatf("held urgent read: longest run of refusals of the oldest write %0d cycles, expected exactly 3", longest_refusal));
    if (!urgent && (longest_refusal != streak_before || plain_meetings - meetings_before < 60))
      fail("held read that is not urgent: a write was refused, or the read met no write");
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    errors = 0;
    reading = 0;
    read_bank = 0;
    read_mode = READ_WALKS;
    write_percent = 0;
    same_bank_percent = 0;
    job_valid = 1'b0;
    job_urgent = 1'b0;
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    held_read(0, 5);
    held_read(1, 3);

    // random traffic, with a reset in mid-run to clear the refusal counter
    for (int round = 0; round < 300; round++) begin
      read_mode_t mode;
      mode = read_mode_t'($urandom_range(2));
      if ($urandom_range(3) == 0) start_job($urandom_range(1));
      reading = $urandom_range(9) != 0;
      run($urandom_range(20, 80), mode, $urandom_range(30, 100), $urandom_range(0, 80));
      if (round == 150) begin
        @(negedge clk);
        rst_n = 1'b0;
        queue.delete();
        @(negedge clk);
        rst_n = 1'b1;
      end
    end

    $display("[%0d] oldest write met an urgent read %0d times, the second write %0d times, %0d times in consecutive cycles, %0d times with the second held behind the oldest; reads not urgent met a write %0d times; longest refusal %0d cycles",
             check.cycle, urgent_first, urgent_second, urgent_in_a_row, held_behind, plain_meetings, longest_refusal);
    if (urgent_first < 100 || urgent_second < 100 || urgent_in_a_row < 100 || held_behind < 100 || plain_meetings < 100)
      fail("random traffic: fewer than 100 meetings of some kind");
    if (errors + failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
