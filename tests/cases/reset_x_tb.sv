`timescale 1ns / 1ps

module reset_x_monitor (
  input logic      clk,
  input logic      apb_pclk,
  input logic      checking,
  input var string phase,
  input logic      unknown,
  input var string unknown_names
);

  int samples;
  int failures;
  string first_failure;

  // falling edges of both clocks
  always @(negedge clk or negedge apb_pclk) begin
    if (checking) begin
      samples++;
      if (unknown) begin
        if (failures == 0) begin
          first_failure = $sformatf("%s unknown at %0.3f ns, %s", unknown_names.substr(1, unknown_names.len() - 1),
                                    $realtime, phase);
        end
        failures++;
      end
    end
  end

  function automatic void verdict(string what, int resets);
    if (samples == 0) begin
      $display("reset check: FAIL: no sample was taken");
      $error("no samples");
    end else if (failures > 0) begin
      $display("reset check: FAIL: %s (%0d of %0d samples unknown)", first_failure, failures, samples);
      $error("unknown control output");
    end else begin
      $display("reset check: PASS: %s known at all %0d falling clock edges from the end of the first of %0d resets on",
               what, samples, resets);
    end
  endfunction

endmodule

module reset_x_slice_tb;

  localparam realtime CLK_PERIOD = 1.176ns;
  localparam int HOLD = 32;
  localparam int RUN = 96;

  logic  clk = 0;
  logic  rst_n;
  logic  checking = 0;
  string phase = "";
  logic  unknown;
  string unknown_names;

  always #(CLK_PERIOD / 2) clk = ~clk;

  uci_slice dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .scan_in       (1'b0),
    .scan_out      (),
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

  // control outputs
  always_comb begin
    unknown_names = "";
    if ($isunknown(dut.in_credit)) unknown_names = {unknown_names, " in_credit"};
    if ($isunknown(dut.job_done)) unknown_names = {unknown_names, " job_done"};
    if ($isunknown(dut.job_held)) unknown_names = {unknown_names, " job_held"};
    if ($isunknown(dut.job_complete)) unknown_names = {unknown_names, " job_complete"};
    if ($isunknown(dut.cfg_ack)) unknown_names = {unknown_names, " cfg_ack"};
    if ($isunknown(dut.dat_valid)) unknown_names = {unknown_names, " dat_valid"};
    if ($isunknown(dut.uci_valid)) unknown_names = {unknown_names, " uci_valid"};
    unknown = unknown_names != "";
  end

  reset_x_monitor monitor (.apb_pclk(clk), .*);

  // one reset phase, HOLD cycles low and RUN cycles idle
  // inputs move at falling edges, away from the rising edges, because the netlist runs without delays
  task automatic pulse(string name);
    @(negedge clk) rst_n = 0;
    phase = {"in the ", name};
    repeat (HOLD - 1) @(negedge clk);
    checking = 1;
    @(negedge clk) rst_n = 1;
    phase = {"after the ", name};
    repeat (RUN) @(negedge clk);
  endtask

  initial begin
    // from power-up, checked from the last cycle of the first reset on
    rst_n = 0;
    pulse("first reset");
    pulse("second reset");

    monitor.verdict("in_credit, job_done, job_held, job_complete, cfg_ack, dat_valid and uci_valid", 2);
    $finish;
  end

endmodule

module reset_x_top_tb;

  localparam realtime CLK_PERIOD = 1.176ns;
  localparam realtime APB_PERIOD = 10ns;
  localparam int HOLD = 16;
  localparam int RUN = 40;

  logic  clk = 0;
  logic  apb_pclk = 0;
  logic  rst_n;
  logic  apb_presetn;
  logic  checking = 0;
  string phase = "";
  logic  unknown;
  string unknown_names;

  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #(APB_PERIOD / 3);
    forever #(APB_PERIOD / 2) apb_pclk = ~apb_pclk;
  end

  uci_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .apb_pclk       (apb_pclk),
    .apb_presetn    (apb_presetn),
    .scan_en        (1'b0),
    .scan_in        (1'b0),
    .scan_out       (),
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

  // control outputs
  always_comb begin
    unknown_names = "";
    if ($isunknown(dut.llr_ready)) unknown_names = {unknown_names, " llr_ready"};
    if ($isunknown(dut.part1_ready)) unknown_names = {unknown_names, " part1_ready"};
    if ($isunknown(dut.dat_valid)) unknown_names = {unknown_names, " dat_valid"};
    if ($isunknown(dut.uci_valid)) unknown_names = {unknown_names, " uci_valid"};
    if ($isunknown(dut.apb_pready)) unknown_names = {unknown_names, " apb_pready"};
    if ($isunknown(dut.apb_pslverr)) unknown_names = {unknown_names, " apb_pslverr"};
    unknown = unknown_names != "";
  end

  reset_x_monitor monitor (.*);

  // one reset phase, HOLD apb cycles low and RUN apb cycles idle, moved at falling edges
  task automatic pulse(bit core, bit apb, string name);
    @(negedge apb_pclk);
    if (core) rst_n = 0;
    if (apb) apb_presetn = 0;
    phase = {"in the ", name};
    repeat (HOLD - 1) @(negedge apb_pclk);
    checking = 1;
    @(negedge apb_pclk);
    rst_n = 1;
    apb_presetn = 1;
    phase = {"after the ", name};
    repeat (RUN) @(negedge apb_pclk);
  endtask

  initial begin
    // from power-up, checked from the last cycle of the first reset on
    rst_n = 0;
    apb_presetn = 0;
    pulse(1, 1, "first reset of both domains");

    // again in mid-run: both, the core alone and the apb domain alone
    pulse(1, 1, "second reset of both domains");
    pulse(1, 0, "core reset alone");
    pulse(0, 1, "apb reset alone");

    monitor.verdict("llr_ready, part1_ready, dat_valid, uci_valid, apb_pready and apb_pslverr", 4);
    $finish;
  end

endmodule
