module aweigh_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import dir_pkg::*;

  // CLOCKS AND RESETS
  logic core_clk;
  logic fabric_clk;
  logic core_rst_n;
  logic fabric_rst_n;
  real  core_period;
  real  fabric_period;
  event tick;

  // MESH
  logic              req0_valid;
  logic [FLIT_W-1:0] req0_flit;
  logic              req0_credit;
  logic              req1_valid;
  logic [FLIT_W-1:0] req1_flit;
  logic              req1_credit;
  logic [3:0]        ack_valid;
  logic [4*ACK_W-1:0] ack_flit;
  logic [3:0]        ack_credit;
  logic              rsp0_valid;
  logic [FLIT_W-1:0] rsp0_flit;
  logic              rsp0_credit;
  logic              rsp1_valid;
  logic [FLIT_W-1:0] rsp1_flit;
  logic              rsp1_credit;
  logic              inv_valid;
  logic [FLIT_W-1:0] inv_flit;
  logic              inv_credit;

  // FABRIC
  logic              mem_req_valid;
  logic              mem_req_ready;
  logic [FLIT_W-1:0] mem_req_data;
  logic              mem_rsp_valid;
  logic              mem_rsp_ready;
  logic [FLIT_W-1:0] mem_rsp_data;

  // SCAN
  logic                   scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  aweigh_dir dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .req0_valid    (req0_valid),
    .req0_flit     (req0_flit),
    .req0_credit   (req0_credit),
    .req1_valid    (req1_valid),
    .req1_flit     (req1_flit),
    .req1_credit   (req1_credit),
    .ack0_valid    (ack_valid[0]),
    .ack0_flit     (ack_flit[0*ACK_W +: ACK_W]),
    .ack0_credit   (ack_credit[0]),
    .ack1_valid    (ack_valid[1]),
    .ack1_flit     (ack_flit[1*ACK_W +: ACK_W]),
    .ack1_credit   (ack_credit[1]),
    .ack2_valid    (ack_valid[2]),
    .ack2_flit     (ack_flit[2*ACK_W +: ACK_W]),
    .ack2_credit   (ack_credit[2]),
    .ack3_valid    (ack_valid[3]),
    .ack3_flit     (ack_flit[3*ACK_W +: ACK_W]),
    .ack3_credit   (ack_credit[3]),
    .rsp0_valid    (rsp0_valid),
    .rsp0_flit     (rsp0_flit),
    .rsp0_credit   (rsp0_credit),
    .rsp1_valid    (rsp1_valid),
    .rsp1_flit     (rsp1_flit),
    .rsp1_credit   (rsp1_credit),
    .inv_valid     (inv_valid),
    .inv_flit      (inv_flit),
    .inv_credit    (inv_credit),
    .mem_req_valid (mem_req_valid),
    .mem_req_ready (mem_req_ready),
    .mem_req_data  (mem_req_data),
    .mem_rsp_valid (mem_rsp_valid),
    .mem_rsp_ready (mem_rsp_ready),
    .mem_rsp_data  (mem_rsp_data)
  );

  tb_router router (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .req0_valid  (req0_valid),
    .req0_flit   (req0_flit),
    .req0_credit (req0_credit),
    .req1_valid  (req1_valid),
    .req1_flit   (req1_flit),
    .req1_credit (req1_credit),
    .ack_valid   (ack_valid),
    .ack_flit    (ack_flit),
    .ack_credit  (ack_credit),
    .rsp0_valid  (rsp0_valid),
    .rsp0_flit   (rsp0_flit),
    .rsp0_credit (rsp0_credit),
    .rsp1_valid  (rsp1_valid),
    .rsp1_flit   (rsp1_flit),
    .rsp1_credit (rsp1_credit),
    .inv_valid   (inv_valid),
    .inv_flit    (inv_flit),
    .inv_credit  (inv_credit)
  );

  tb_fabric fabric (
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .core_rst_n    (core_rst_n),
    .mem_req_valid (mem_req_valid),
    .mem_req_ready (mem_req_ready),
    .mem_req_data  (mem_req_data),
    .mem_rsp_valid (mem_rsp_valid),
    .mem_rsp_ready (mem_rsp_ready),
    .mem_rsp_data  (mem_rsp_data)
  );

  tb_cores      cores ();
  tb_refmodel   refmodel ();
  tb_scoreboard scoreboard ();
  tb_tests      tests ();

  // CLOCK GENERATION
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 0.952;
    fabric_period = 1.25;
  end

  // A passing run stops the clocks and ends with no event left, so that
  // BENCH PASS stays the last line the simulators print.
  bit running = 1;

  initial begin
    core_clk = 0;
    #(0.001);
    while (running) #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    fabric_clk = 0;
    #(0.001);
    while (running) #(fabric_period / 2.0) fabric_clk = ~fabric_clk;
  end

  always @(tick) begin
    if (router.checks_on && $isunknown(scan_out)) scoreboard.fail("unknown value on scan_out");
  end

  // VERDICT
  bit    finished = 0;
  string test;
  string failed_case;

  task automatic finish_run();
    if (finished) return;
    finished = 1;
    $display("cycles %0d, answered %0d, grants %0d, retries %0d, errors %0d, fabric reads %0d writes %0d",
             scoreboard.cycle, scoreboard.answered, scoreboard.grants, scoreboard.retries, scoreboard.errors,
             fabric.reads, fabric.writes);
    if (scoreboard.failed) begin
      cores.report();
      if (failed_case != test) $display("first failure in case %s", failed_case);
      $display("BENCH FAIL %s", scoreboard.reason);
      $finish;
    end else begin
      $display("BENCH PASS");
      running = 0;
    end
  endtask

  // RUN
  initial begin
    int seed;
    core_rst_n = 0;
    fabric_rst_n = 0;
    scan_en = 0;
    scan_in = '0;
    if (!$value$plusargs("test=%s", test)) test = "random";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    #(0.01);
    $display("test %s, core clock period %0.3f ns", test, core_period);
    #(10.3);
    fabric_rst_n = 1;
    core_rst_n = 1;
    tests.run(test);
    finish_run();
  end

  // WATCHDOGS
  initial begin
    #(1.0);
    wait (scoreboard.failed);
    failed_case = tests.current_case;
    repeat (tests.fail_grace) @(tick);
    finish_run();
  end

  // The limit holds for each case of a group on its own.
  initial begin
    #(1.0);
    forever begin
      @(tick);
      if (scoreboard.cycle - tests.case_start == tests.cycle_limit)
        scoreboard.fail($sformatf("watchdog: the run took more than %0d cycles", tests.cycle_limit));
    end
  end

  initial begin
    #(1.0);
    forever begin
      @(tick);
      if (scoreboard.outstanding != 0 && scoreboard.cycle - scoreboard.last_answer_cycle > 4000)
        scoreboard.fail($sformatf("watchdog: %0d requests open and no response for 4000 cycles",
                                  scoreboard.outstanding));
    end
  end

endmodule
