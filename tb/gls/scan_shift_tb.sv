module scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import gls_level::*;

  localparam real PERIOD = 8.0;
  localparam int MARGIN = 64;    // shift cycles beyond two lengths of the longest chain
  localparam int LEAST = 32;     // compared bits that identify a stream

  logic                clk = 1'b0;
  logic                resets_n = 1'b0;
  logic                scan_en = 1'bx;
  logic [CHAINS-1:0]   scan_in = '0;
  logic [CHAINS-1:0]   scan_out;
  logic [CONTROLS-1:0] control;

  always #(PERIOD / 2) clk = ~clk;

  // Both clocks shift together, and the resets are released halfway to show
  // that they leave the chains alone.
  gls_harness u_level (
    .core_clk     (clk),
    .fabric_clk   (clk),
    .core_rst_n   (resets_n),
    .fabric_rst_n (resets_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .control      (control)
  );

  // TRACED CHAINS
  int length [CHAINS];
  int inversion [CHAINS];
  int longest;
  int shortest;
  int flops;

  function automatic int read_chains(string path);
    int file;
    int index;
    int chain_length;
    int chain_inversion;
    int out;
    int count;
    bit listed [CHAINS];
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL %s: cannot read the traced chains %s", LEVEL, path);
      return 0;
    end
    while ($fscanf(file, "%d %d %d %d\n", index, chain_length, chain_inversion, out) == 4) begin
      if (index < 0 || index >= CHAINS || out != index || listed[index] || chain_length < 1) begin
        $display("FAIL %s: unusable traced chain %0d (%0d flops to scan_out[%0d])", LEVEL, index, chain_length, out);
        return 0;
      end
      listed[index] = 1'b1;
      length[index] = chain_length;
      inversion[index] = chain_inversion;
      count++;
    end
    $fclose(file);
    if (count != CHAINS) begin
      $display("FAIL %s: %0d traced chains in %s, the level has %0d", LEVEL, count, path, CHAINS);
      return 0;
    end
    return 1;
  endfunction

  // STREAMS
  // Each chain has a stream of its own, so a crossed link shows as another
  // chain's bits.
  logic [CHAINS-1:0] sent [];
  logic [CHAINS-1:0] seen [];
  int unsigned       state [CHAINS];
  int                cycles;

  function automatic logic next_bit(int chain);
    state[chain] ^= state[chain] << 13;
    state[chain] ^= state[chain] >> 17;
    state[chain] ^= state[chain] << 5;
    return state[chain][0];
  endfunction

  // Mismatches of chain's scan_out against source's stream lag cycles before.
  function automatic int mismatches(int chain, int source, int lag, logic invert, bit first_only);
    int count = 0;
    for (int cycle = lag; cycle < cycles; cycle++) begin
      if (seen[cycle][chain] !== (sent[cycle - lag][source] ^ invert)) begin
        count++;
        if (first_only) return count;
      end
    end
    return count;
  endfunction

  function automatic int unknowns(int chain, int from);
    int count = 0;
    for (int cycle = from; cycle < cycles; cycle++) begin
      if ($isunknown(seen[cycle][chain])) count++;
    end
    return count;
  endfunction

  // What a wrong chain shows: its own stream at another length, another
  // chain's stream, or neither.
  function automatic string diagnose(int chain);
    int wrong;
    int unknown;
    for (int invert = 0; invert < 2; invert++) begin
      if (mismatches(chain, chain, length[chain], invert[0], 1) == 0) begin
        return $sformatf("chain %0d has inversion %0d, %0d traced", chain, invert, inversion[chain]);
      end
    end
    for (int lag = 1; lag <= cycles - LEAST; lag++) begin
      for (int source = 0; source < CHAINS; source++) begin
        for (int invert = 0; invert < 2; invert++) begin
          if (mismatches(chain, source, lag, invert[0], 1) == 0) begin
            if (source == chain) begin
              return $sformatf("chain %0d shifts through %0d flops, %0d traced", chain, lag, length[chain]);
            end
            return $sformatf("chain %0d carries the stream of chain %0d after %0d cycles, %0d traced",
              chain, source, lag, length[chain]);
          end
        end
      end
    end
    unknown = unknowns(chain, length[chain]);
    if (unknown > 0) begin
      return $sformatf("chain %0d scan_out is X or Z in %0d of %0d cycles after its %0d flops", chain, unknown,
        cycles - length[chain], length[chain]);
    end
    wrong = mismatches(chain, chain, length[chain], inversion[chain][0], 0);
    return $sformatf("chain %0d has %0d wrong bits of %0d after its %0d flops", chain, wrong,
      cycles - length[chain], length[chain]);
  endfunction

  // SHIFT
  initial begin
    string path;
    string failures [$];
    int release_cycle;
    int shift_value;

    // The shift constraints give the value that holds scan_en in shift mode.
    if (!$value$plusargs("scan_en=%d", shift_value) || !(shift_value inside {0, 1})) begin
      $display("FAIL %s: no shift value of scan_en given (+scan_en=0 or 1)", LEVEL);
      $finish;
    end
    scan_en = shift_value[0];
    if (!$value$plusargs("chains=%s", path)) begin
      $display("FAIL %s: no +chains file given", LEVEL);
      $finish;
    end
    if (!read_chains(path)) $finish;
    longest = 0;
    shortest = length[0];
    flops = 0;
    foreach (length[chain]) begin
      longest = length[chain] > longest ? length[chain] : longest;
      shortest = length[chain] < shortest ? length[chain] : shortest;
      flops += length[chain];
      state[chain] = 32'h9E37_79B9 * (chain + 1) ^ 32'h2545_F491;
    end
    // The stream runs for two lengths of the longest chain, so more than a chain's worth of
    // known bits passes every flop and is compared.
    cycles = 2 * longest + MARGIN;
    release_cycle = cycles / 2;
    sent = new[cycles];
    seen = new[cycles];

    // Cycle n's input is taken at the rising edge after it is driven, and
    // the output is sampled at the falling edge before the next input.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (cycle > 0) @(negedge clk);
      seen[cycle] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) sent[cycle][chain] = next_bit(chain);
      scan_in = sent[cycle];
      if (cycle == release_cycle) resets_n = 1'b1;
    end

    // CHECK
    foreach (length[chain]) begin
      if (mismatches(chain, chain, length[chain], inversion[chain][0], 0) > 0) begin
        failures.push_back(diagnose(chain));
      end else begin
        $display("chain %0d: %0d flops, inversion %0d, %0d bits compared", chain, length[chain],
          inversion[chain], cycles - length[chain]);
      end
    end

    foreach (failures[index]) $display("  %s", failures[index]);
    if (failures.size() == 0) begin
      $display("PASS %s: %0d chains of %0d to %0d flops, %0d flops, %0d shift cycles", LEVEL, CHAINS,
        shortest, longest, flops, cycles);
    end else begin
      $display("FAIL %s: %0d of %0d chains wrong, %s%s", LEVEL, failures.size(), CHAINS, failures[0],
        failures.size() > 1 ? $sformatf(" (and %0d more)", failures.size() - 1) : "");
    end
    $finish;
  end

endmodule
