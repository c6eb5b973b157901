module reset_x_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import gls_level::*;

  localparam real CORE_PERIOD = 0.952;
  localparam real FABRIC_PERIOD = 1.25;

  logic                core_clk = 1'b0;
  logic                fabric_clk = 1'b0;
  logic                core_rst_n;
  logic                fabric_rst_n;
  logic [CHAINS-1:0]   scan_out;
  logic [CONTROLS-1:0] control;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(FABRIC_PERIOD / 2) fabric_clk = ~fabric_clk;

  gls_harness u_level (
    .core_clk     (core_clk),
    .fabric_clk   (fabric_clk),
    .core_rst_n   (core_rst_n),
    .fabric_rst_n (fabric_rst_n),
    .scan_en      (1'b0),
    .scan_in      ('0),
    .scan_out     (scan_out),
    .control      (control)
  );

  // RUN LENGTHS
  // The resets are held for reset_cycles of their own clock (none leaves a
  // reset released from the start), then the outputs settle for
  // settle_cycles core cycles and are checked for check_cycles more. Four
  // cycles is the shortest reset that the interface allows, and the check
  // starts at the release, so no output may be unknown at any point after it.
  int reset_cycles = 4;
  int fabric_reset_cycles;
  int settle_cycles = 0;
  int check_cycles = 1000;
  bit checking = 1'b0;

  // OUTPUT RECORD
  int samples [CONTROLS];
  int unknown [CONTROLS];
  int first_unknown [CONTROLS];
  int ones [CONTROLS];
  int first_one [CONTROLS];
  int core_cycle = 0;

  task automatic sample(int port, int cycle);
    samples[port]++;
    if ($isunknown(control[port])) begin
      if (unknown[port] == 0) first_unknown[port] = cycle;
      unknown[port]++;
    end else if (control[port]) begin
      if (ones[port] == 0) first_one[port] = cycle;
      ones[port]++;
    end
  endtask

  // Core controls are sampled in the middle of each core cycle, fabric
  // controls in the middle of each fabric cycle. Cycles count core cycles
  // from the release of the resets.
  always @(negedge core_clk) begin
    if (checking) begin
      for (int port = 0; port < CONTROLS; port++) begin
        if (!FABRIC_CONTROLS[port]) sample(port, core_cycle);
      end
    end
  end

  always @(negedge fabric_clk) begin
    if (checking) begin
      for (int port = 0; port < CONTROLS; port++) begin
        if (FABRIC_CONTROLS[port]) sample(port, core_cycle);
      end
    end
  end

  initial begin
    string unknown_ports;
    string held;
    int failed;

    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    fabric_reset_cycles = reset_cycles;
    void'($value$plusargs("fabric_reset_cycles=%d", fabric_reset_cycles));
    void'($value$plusargs("settle_cycles=%d", settle_cycles));
    void'($value$plusargs("check_cycles=%d", check_cycles));

    // RESET
    core_rst_n = reset_cycles > 0 ? 1'b0 : 1'b1;
    fabric_rst_n = fabric_reset_cycles > 0 ? 1'b0 : 1'b1;
    fork
      repeat (reset_cycles) @(negedge core_clk);
      repeat (fabric_reset_cycles) @(negedge fabric_clk);
    join
    @(negedge core_clk);
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;

    // SETTLE AND CHECK
    repeat (settle_cycles) begin
      @(posedge core_clk);
      core_cycle++;
    end
    checking = 1'b1;
    repeat (check_cycles) begin
      @(posedge core_clk);
      core_cycle++;
    end
    checking = 1'b0;

    // RESULT
    failed = 0;
    unknown_ports = "";
    for (int port = 0; port < CONTROLS; port++) begin
      if (samples[port] == 0) begin
        $display("  %s: never sampled", CONTROL_NAMES[port]);
        unknown_ports = {unknown_ports, failed ? ", " : "", CONTROL_NAMES[port], " (not sampled)"};
        failed++;
      end else if (unknown[port] > 0) begin
        $display("  %s: X or Z in %0d of %0d samples, first at cycle %0d after the reset", CONTROL_NAMES[port],
          unknown[port], samples[port], first_unknown[port]);
        unknown_ports = {unknown_ports, failed ? ", " : "", CONTROL_NAMES[port]};
        failed++;
      end else if (ones[port] > 0) begin
        $display("  %s: known in %0d samples, high in %0d from cycle %0d", CONTROL_NAMES[port], samples[port],
          ones[port], first_one[port]);
      end else begin
        $display("  %s: known in %0d samples, low throughout", CONTROL_NAMES[port], samples[port]);
      end
    end

    held = FABRIC_CONTROLS != '0 ? $sformatf("resets held %0d core and %0d fabric cycles", reset_cycles,
      fabric_reset_cycles) : $sformatf("reset held %0d cycles", reset_cycles);
    if (failed == 0) begin
      $display("PASS %s: %0d control outputs known in every cycle from %0d to %0d after the reset, %s", LEVEL,
        CONTROLS, settle_cycles, settle_cycles + check_cycles, held);
    end else begin
      $display("FAIL %s: %0d of %0d control outputs unknown after the reset (%s): %s", LEVEL, failed, CONTROLS,
        held, unknown_ports);
    end
    $finish;
  end

endmodule
