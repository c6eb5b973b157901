module tb_tests;
  timeunit 1ns;
  timeprecision 1ps;
  import dir_pkg::*;

  localparam int LINES = 1344;
  localparam int RDS = int'(OP_RDS);
  localparam int RDX = int'(OP_RDX);
  localparam int WB  = int'(OP_WB);
  localparam int EVS = int'(OP_EVS);

  int cycle_limit = 40000;
  int fail_grace = 2;   // cycles a run goes on after its first failure
  // Inside a group the long sweeps take every third delay and every fifth gap,
  // which keeps the sign-off's runs short; alone they sweep every point.
  bit sampled_sweep = 0;

  // Traffic pools of the random generator
  int pool_lines [$];
  int pool_cores [$];
  int pool_rate;
  int pool_queue = 6;   // requests queued in the router that stop the generator
  bit pool_reads_only;
  bit pool_config;
  bit traffic_on;

  // COMMON STEPS
  task automatic cycles(int count);
    repeat (count) @(aweigh_tb.tick);
  endtask

  function automatic int core_of(int segment, int position);
    return segment * SEG_CORES + position;
  endfunction

  function automatic int line(int bank, int set, int tag);
    return aweigh_tb.refmodel.add_line(bank, set, tag);
  endfunction

  // Every core reset, power-on included, is followed by a FLUSH. The slice
  // takes RDS and RDX again a few cycles after the last flush ack.
  task automatic wait_ready();
    int start;
    start = aweigh_tb.scoreboard.cycle;
    while (aweigh_tb.router.req_credits[0] != REQ_BUFFER || aweigh_tb.router.req_credits[1] != REQ_BUFFER ||
           aweigh_tb.router.ack_credits[0] != ACK_BUFFER || aweigh_tb.router.ack_credits[3] != ACK_BUFFER) begin
      cycles(1);
      if (aweigh_tb.scoreboard.cycle - start > 2000) begin
        aweigh_tb.scoreboard.fail("the slice granted no ingress credits after the reset");
        return;
      end
    end
    while (aweigh_tb.cores.flush_expected) begin
      cycles(1);
      if (aweigh_tb.scoreboard.cycle - start > aweigh_tb.cores.QUIET + 2000) begin
        aweigh_tb.scoreboard.fail($sformatf("the flush after the reset has not ended: %0d FLUSH flits, %0d of 256 acks",
                                            aweigh_tb.cores.flush_flits, aweigh_tb.cores.flush_acks_sent));
        return;
      end
    end
    cycles(16);
  endtask

  task automatic wait_idle(int limit = 20000);
    int start;
    start = aweigh_tb.scoreboard.cycle;
    do begin
      cycles(1);
      if (aweigh_tb.scoreboard.cycle - start > limit) begin
        aweigh_tb.scoreboard.fail($sformatf("%0d requests still open after %0d cycles",
                                            aweigh_tb.scoreboard.outstanding, limit));
        return;
      end
    end while (aweigh_tb.scoreboard.outstanding != 0 || !aweigh_tb.router.queues_empty() ||
               !aweigh_tb.cores.idle());
    cycles(4);
  endtask

  task automatic wait_answer(int core, int index, int limit = 5000);
    int start;
    start = aweigh_tb.scoreboard.cycle;
    while (aweigh_tb.cores.busy(core, index)) begin
      cycles(1);
      if (aweigh_tb.scoreboard.cycle - start > limit) begin
        aweigh_tb.scoreboard.fail($sformatf("no answer to core %0d on line %0d", core, index));
        return;
      end
    end
  endtask

  task automatic request(int core, int op, int index, int channel = -1);
    if (!aweigh_tb.cores.issue(core, op, index, channel))
      aweigh_tb.scoreboard.fail($sformatf("bench: core %0d cannot send op %0d on line %0d", core, op, index));
  endtask

  // Reads and writes a register and waits for its CFG_ACK.
  task automatic access(int core, bit write, int target, int register, logic [31:0] value,
                        logic [31:0] expect_value, logic [31:0] mask, output logic [31:0] result);
    int start;
    aweigh_tb.cores.issue_config(core, write, target, register, value, expect_value, mask);
    start = aweigh_tb.scoreboard.cycle;
    while (!aweigh_tb.scoreboard.config_done[core] || aweigh_tb.scoreboard.config_pending[core]) begin
      cycles(1);
      if (aweigh_tb.scoreboard.cycle - start > 3000) begin
        aweigh_tb.scoreboard.fail($sformatf("no CFG_ACK for target %0d register %0d", target, register));
        break;
      end
    end
    result = aweigh_tb.scoreboard.config_value[core];
  endtask

  task automatic check_register(int target, int register, logic [31:0] expect_value, logic [31:0] mask);
    logic [31:0] value;
    access(255, 0, target, register, '0, expect_value, mask, value);
  endtask

  task automatic write_register(int target, int register, logic [31:0] value, logic [31:0] expect_value,
                                logic [31:0] mask);
    logic [31:0] result;
    access(254, 1, target, register, value, expect_value, mask, result);
  endtask

  // RANDOM TRAFFIC
  task automatic random_op();
    int core;
    int index;
    int slot;
    int draw;
    core = pool_cores[$urandom_range(pool_cores.size() - 1)];
    index = pool_lines[$urandom_range(pool_lines.size() - 1)];
    slot = core * LINES + index;
    draw = $urandom_range(99);
    if (aweigh_tb.cores.busy(core, index)) return;
    if (pool_config && draw < 2) begin
      if (!aweigh_tb.scoreboard.config_pending[core])
        aweigh_tb.cores.issue_config(core, 0, $urandom_range(4), $urandom_range(7), '0, '0, '0);
      return;
    end
    // Op 6 is FLUSH_OPEN, which no answer follows, so only op 7 tests ERR.
    if (pool_config && draw < 3) begin
      void'(aweigh_tb.cores.issue(core, 7, index));
      return;
    end
    case (aweigh_tb.cores.state[slot])
      aweigh_tb.cores.MODIFIED: if (draw < 40) void'(aweigh_tb.cores.issue(core, WB, index));
      aweigh_tb.cores.SHARED: begin
        if (draw < 15) void'(aweigh_tb.cores.issue(core, EVS, index));
        else if (draw < 30) aweigh_tb.cores.drop(core, index);
        else if (draw < 50 && !pool_reads_only) void'(aweigh_tb.cores.issue(core, RDX, index));
      end
      default: begin
        if (draw < 60 || pool_reads_only) void'(aweigh_tb.cores.issue(core, RDS, index));
        else void'(aweigh_tb.cores.issue(core, RDX, index));
      end
    endcase
  endtask

  task automatic traffic();
    forever begin
      cycles(1);
      // Closed loop: the generator waits while the router queues are long.
      if (traffic_on && aweigh_tb.router.queued_requests(0) + aweigh_tb.router.queued_requests(1) < pool_queue) begin
        repeat (2) if ($urandom_range(99) < pool_rate) random_op();
      end
    end
  endtask

  task automatic start_traffic(int rate);
    pool_rate = rate;
    traffic_on = 1;
  endtask

  // FINAL CHECKS
  // Counts the slice must show after every run: no ack dropped for a count
  // below zero, no ECC error, no fabric error unless the run expects one.
  task automatic final_checks(logic [31:0] counts = '0, logic [31:0] counts_mask = 32'h00ff_ffff);
    traffic_on = 0;
    wait_idle();
    for (int b = 0; b < BANKS; b++) check_register(b, int'(REG_BANK_STATUS), '0, 32'h00ff_0001);
    check_register(int'(CFG_TRACKER), int'(REG_TRK_COUNTS), counts, counts_mask);
    for (int i = 0; i < LINES; i++)
      if (aweigh_tb.cores.owed_total[i] != 0) aweigh_tb.scoreboard.fail($sformatf("acks for line %0d never sent", i));
  endtask

  // LINE WATCH
  // Every message on a watched line is printed with its cycle, core and
  // transaction number. Each exclusive grant is checked against the bench's
  // coherence rule: it carries the newest written version when it carries
  // one, and no other core holds the line modified or holds a written version
  // that memory lacks (a WB not yet written, or answered ERR and not yet sent
  // again).
  localparam int EVENT_READ = 16;   // event kinds beyond the response types
  localparam int EVENT_WRITE = 17;
  localparam int EVENT_INV = 20;    // plus the invalidation type

  int          watched [$];
  int unsigned newest [LINES];
  int          event_line [$];
  int          event_kind [$];
  int          event_core [$];
  int          event_txn [$];
  int unsigned event_data [$];
  int          event_cycle [$];

  function automatic int watched_index(logic [LINE_W-1:0] addr);
    int index;
    index = aweigh_tb.refmodel.find_line(addr);
    foreach (watched[i]) if (watched[i] == index) return index;
    return -1;
  endfunction

  function automatic void watch(int index);
    watched.push_back(index);
    newest[index] = aweigh_tb.refmodel.last_written[index];
  endfunction

  function automatic void note_event(int index, int kind, int core, int txn, int unsigned data = 0);
    event_line.push_back(index);
    event_kind.push_back(kind);
    event_core.push_back(core);
    event_txn.push_back(txn);
    event_data.push_back(data);
    event_cycle.push_back(aweigh_tb.scoreboard.cycle);
  endfunction

  function automatic string op_name(int op);
    case (op)
      RDS: return "RDS";
      RDX: return "RDX";
      WB:  return "WB";
      EVS: return "EVS";
      default: return $sformatf("op %0d", op);
    endcase
  endfunction

  function automatic string response_name(int kind);
    case (kind)
      int'(RSP_GNT_S):  return "GNT_S";
      int'(RSP_GNT_X):  return "GNT_X";
      int'(RSP_WB_ACK): return "WB_ACK";
      int'(RSP_EVS_ACK): return "EVS_ACK";
      int'(RSP_RETRY):  return "RETRY";
      int'(RSP_ERR):    return "ERR";
      default:          return $sformatf("type %0d", kind);
    endcase
  endfunction

  function automatic string invalidation_name(int kind);
    case (kind)
      int'(INV_SHARER):   return "INV";
      int'(INV_RECALL_S): return "RECALL_S";
      int'(INV_RECALL_I): return "RECALL_I";
      default:            return "FLUSH";
    endcase
  endfunction

  function automatic string fabric_name(int kind);
    if (kind == EVENT_WRITE) return "WRITE";
    return "READ";
  endfunction

  function automatic void check_exclusive(int core, int index, logic [31:0] data);
    if (data != '0 && data != newest[index])
      aweigh_tb.scoreboard.fail($sformatf("GNT_X to core %0d on line %0d carries version %h, the newest written is %h",
                                          core, index, data, newest[index]));
    for (int other = 0; other < CORES; other++) begin
      int slot;
      if (other == core) continue;
      slot = other * LINES + index;
      if (aweigh_tb.cores.state[slot] == aweigh_tb.cores.MODIFIED)
        aweigh_tb.scoreboard.fail($sformatf("two owners of line %0d: core %0d is granted it while core %0d holds it modified",
                                            index, core, other));
      else if (aweigh_tb.cores.writeback[slot] &&
               aweigh_tb.cores.writeback_version[slot] != aweigh_tb.fabric.mem_version[index])
        aweigh_tb.scoreboard.fail($sformatf("two owners of line %0d: core %0d is granted it while core %0d holds version %h, which memory lacks",
                                            index, core, other, aweigh_tb.cores.writeback_version[slot]));
    end
  endfunction

  function automatic void watch_response(logic [FLIT_W-1:0] flit);
    int index;
    int kind;
    int core;
    logic [31:0] data;
    index = watched_index(flit[RS_LINE_LSB +: LINE_W]);
    if (index < 0) return;
    kind = int'(flit[RS_TYPE_LSB +: 4]);
    core = int'(flit[RS_CORE_LSB +: CORE_W]);
    data = flit[RS_DATA_LSB +: DATA_W];
    $display("%0d %s to core %0d line %0d data %h", aweigh_tb.scoreboard.cycle, response_name(kind), core, index, data);
    note_event(index, kind, core, -1, data);
    if (kind == int'(RSP_GNT_X)) check_exclusive(core, index, data);
  endfunction

  function automatic void watch_request(int channel, logic [FLIT_W-1:0] flit);
    int index;
    index = watched_index(flit[RQ_LINE_LSB +: LINE_W]);
    if (index < 0) return;
    $display("%0d req%0d %s from core %0d line %0d data %h", aweigh_tb.scoreboard.cycle - 1, channel,
             op_name(int'(flit[RQ_OP_LSB +: 3])), flit[RQ_CORE_LSB +: CORE_W], index, flit[RQ_DATA_LSB +: DATA_W]);
  endfunction

  function automatic void watch_invalidation(logic [FLIT_W-1:0] flit);
    int index;
    int kind;
    int segment;
    int txn;
    logic [15:0] mask;
    index = watched_index(flit[IV_LINE_LSB +: LINE_W]);
    if (index < 0) return;
    kind = int'(flit[IV_TYPE_LSB +: 2]);
    segment = int'(flit[IV_SEG_LSB +: 4]);
    mask = flit[IV_MASK_LSB +: 16];
    txn = int'(flit[IV_TXN_LSB +: TXN_W]);
    for (int k = 0; k < SEG_CORES; k++) begin
      if (!mask[k]) continue;
      $display("%0d %s to core %0d line %0d entry %0d", aweigh_tb.scoreboard.cycle - 1, invalidation_name(kind),
               core_of(segment, k), index, txn);
      note_event(index, EVENT_INV + kind, core_of(segment, k), txn);
    end
  endfunction

  // The router has taken this cycle's flits when the tick comes.
  always @(aweigh_tb.tick) begin
    if (watched.size() != 0) begin
      if (aweigh_tb.req0_valid) watch_request(0, aweigh_tb.req0_flit);
      if (aweigh_tb.req1_valid) watch_request(1, aweigh_tb.req1_flit);
      if (aweigh_tb.inv_valid) watch_invalidation(aweigh_tb.inv_flit);
      if (aweigh_tb.rsp0_valid) watch_response(aweigh_tb.rsp0_flit);
      if (aweigh_tb.rsp1_valid) watch_response(aweigh_tb.rsp1_flit);
      foreach (watched[i]) newest[watched[i]] = aweigh_tb.refmodel.last_written[watched[i]];
    end
  end

  // FABRIC ON THE WATCHED LINES
  function automatic void watch_fabric(logic [FLIT_W-1:0] flit, bit answer);
    int index;
    int kind;
    index = watched_index(flit[MQ_LINE_LSB +: LINE_W]);
    if (index < 0) return;
    kind = flit[MQ_OP_LSB +: 2] == MEM_WRITE ? EVENT_WRITE : EVENT_READ;
    if (answer) begin
      $display("%0d fabric answers %s of line %0d entry %0d with data %h, memory holds %h",
               aweigh_tb.scoreboard.cycle, fabric_name(kind), index,
               flit[MQ_TXN_LSB +: TXN_W], flit[MQ_DATA_LSB +: DATA_W], aweigh_tb.fabric.mem_version[index]);
    end else begin
      $display("%0d fabric takes %s of line %0d entry %0d data %h", aweigh_tb.scoreboard.cycle,
               fabric_name(kind), index, flit[MQ_TXN_LSB +: TXN_W], flit[MQ_DATA_LSB +: DATA_W]);
      note_event(index, kind, -1, int'(flit[MQ_TXN_LSB +: TXN_W]));
    end
  endfunction

  // Sampled just after the memory model has acted on the cycle.
  always @(negedge aweigh_tb.fabric_clk) begin
    #(0.06);
    if (watched.size() != 0 && aweigh_tb.fabric_rst_n) begin
      if (aweigh_tb.mem_req_valid && aweigh_tb.mem_req_ready) watch_fabric(aweigh_tb.mem_req_data, 0);
      if (aweigh_tb.mem_rsp_valid && aweigh_tb.mem_rsp_ready) watch_fabric(aweigh_tb.mem_rsp_data, 1);
    end
  end

  // WORKLOAD
  int read_lines [1024];
  int write_lines [256];

  function automatic int read_segment(int line_number, int j);
    return (line_number + 4 * j) % SEGMENTS;
  endfunction

  function automatic int listed_core(int index, bit listed, int number);
    int choices [$];
    for (int j = 0; j < 4; j++) begin
      for (int k = 0; k < SEG_CORES; k++) begin
        int core;
        core = core_of(read_segment(number, j), k);
        if (aweigh_tb.refmodel.granted[index][core] == listed && !aweigh_tb.cores.busy(core, index))
          choices.push_back(core);
      end
    end
    if (choices.size() == 0) return -1;
    return choices[$urandom_range(choices.size() - 1)];
  endfunction

  function automatic bit workload_request(int channel);
    int draw;
    int index;
    int core;
    draw = $urandom_range(99);
    repeat (16) begin
      if (draw < 95) begin
        int number;
        number = $urandom_range(1023);
        index = read_lines[number];
        core = listed_core(index, draw < 85, number);
        if (core < 0) continue;
        aweigh_tb.cores.drop(core, index);
        if (aweigh_tb.cores.issue(core, RDS, index, channel)) return 1;
      end else begin
        index = write_lines[$urandom_range(255)];
        core = $urandom_range(CORES - 1);
        if (aweigh_tb.cores.issue(core, RDX, index, channel)) return 1;
      end
    end
    aweigh_tb.scoreboard.fail("bench: the workload found no request to send");
    return 0;
  endfunction

  task automatic run_workload();
    real figure;
    int retries;
    int stalls;
    aweigh_tb.cores.write_percent = 100;
    aweigh_tb.fabric.latency_min = 20;
    aweigh_tb.fabric.latency_max = 40;
    wait_ready();

    // Warm the directory
    for (int i = 0; i < 1024; i++) begin
      read_lines[i] = line(i % BANKS, (i / BANKS) % SETS, 1 + i / 512);
      for (int j = 0; j < 4; j++) request(core_of(read_segment(i, j), (i / 16) % SEG_CORES), RDS, read_lines[i]);
      while (aweigh_tb.router.queued_requests(0) + aweigh_tb.router.queued_requests(1) > 64) cycles(1);
    end
    for (int j = 0; j < 256; j++) begin
      write_lines[j] = line(j % BANKS, ((j / BANKS) * 2 + 1) % SETS, 5);
      request((j * 37 + 5) % CORES, RDX, write_lines[j]);
    end
    wait_idle();

    // Measure
    retries = aweigh_tb.scoreboard.retries;
    aweigh_tb.scoreboard.open_window();
    stalls = 0;
    for (int t = 0; t < 4000; t++) begin
      for (int ch = 0; ch < 2; ch++) begin
        if (aweigh_tb.router.req_credits[ch] == 0) stalls++;
        else if (aweigh_tb.router.queued_requests(ch) == 0) void'(workload_request(ch));
      end
      cycles(1);
    end
    aweigh_tb.scoreboard.close_window();
    $display("window: %0d answered, %0d retries, %0d channel cycles without a credit",
             aweigh_tb.scoreboard.window_answered, aweigh_tb.scoreboard.retries - retries, stalls);
    // Five decimals print any count over 4000 cycles exactly, and the
    // check compares the count itself.
    figure = real'(aweigh_tb.scoreboard.window_answered) / 4000.0;
    $display("FIGURE requests_per_cycle %0.5f", figure);
    if (aweigh_tb.scoreboard.window_answered * 10 < 16 * 4000)
      aweigh_tb.scoreboard.fail($sformatf("requests per cycle %0.5f below 1.6", figure));
    final_checks();
  endtask

  // LATENCY
  task automatic run_latency();
    int index [BANKS];
    int worst;
    aweigh_tb.scoreboard.retry_allowed = 0;
    wait_ready();
    for (int b = 0; b < BANKS; b++) begin
      index[b] = line(b, 10 + b, 77);
      request(core_of(0, 1), RDS, index[b]);
      request(core_of(1, 1), RDS, index[b]);
    end
    wait_idle();
    worst = 0;
    for (int ch = 0; ch < 2; ch++) begin
      for (int b = 0; b < BANKS; b++) begin
        for (int segment = 0; segment < 2; segment++) begin
          int core;
          int grants;
          core = core_of(segment, 1);
          grants = aweigh_tb.scoreboard.grants;
          aweigh_tb.cores.drop(core, index[b]);
          request(core, RDS, index[b], ch);
          wait_answer(core, index[b]);
          if (aweigh_tb.scoreboard.grants != grants + 1)
            aweigh_tb.scoreboard.fail($sformatf("idle hit of core %0d on bank %0d was not granted", core, b));
          $display("hit latency req%0d bank %0d rsp%0d: %0d cycles", ch, b, segment,
                   aweigh_tb.scoreboard.last_latency);
          if (aweigh_tb.scoreboard.last_latency > worst) worst = aweigh_tb.scoreboard.last_latency;
          cycles(8);
        end
      end
    end
    $display("FIGURE hit_latency_cycles %0d", worst);
    if (worst > 10) aweigh_tb.scoreboard.fail($sformatf("hit latency %0d cycles above the 10 of the interface", worst));
    final_checks();
  endtask

  // RANDOM
  task automatic run_random();
    for (int ch = 0; ch < 3; ch++)
      aweigh_tb.router.set_egress(ch, 3 + $urandom_range(5), 0, 2 + $urandom_range(10));
    aweigh_tb.router.send_percent = 70;
    aweigh_tb.router.ack_percent = 80;
    aweigh_tb.cores.ack_delay_max = 6;
    aweigh_tb.fabric.ready_percent = 70;
    aweigh_tb.fabric.latency_min = 4;
    aweigh_tb.fabric.latency_max = 60;
    wait_ready();
    for (int i = 0; i < 22; i++) pool_lines.push_back(line(0, 5, 100 + i));
    for (int i = 0; i < 20; i++) pool_lines.push_back(line(1, 9, 200 + i));
    for (int i = 0; i < 18; i++) pool_lines.push_back(line(3, 9, 300 + i));
    for (int segment = 0; segment < SEGMENTS; segment++)
      for (int k = 0; k < 3; k++) pool_cores.push_back(core_of(segment, (segment * 5 + k * 6) % SEG_CORES));
    pool_config = 1;
    start_traffic(60);
    cycles(7000);
    final_checks();
  endtask

  // DIRECTED
  // Hits to the cores of one response channel use up its router places.
  task automatic drain_credits(int channel, int index);
    int segment;
    segment = channel;
    aweigh_tb.router.hold_credit[channel] = 1;
    for (int k = 0; k < SEG_CORES && aweigh_tb.router.slice_credits[channel] > 0; k++) begin
      int core;
      core = core_of(segment + 2 * (k % 4), k);
      aweigh_tb.cores.drop(core, index);
      void'(aweigh_tb.cores.issue(core, RDS, index));
      cycles(30);
    end
    if (aweigh_tb.router.slice_credits[channel] != 0) aweigh_tb.scoreboard.fail("bench: credits not drained");
  endtask

  function automatic int inv_total(int lines [WAYS]);
    int total;
    total = 0;
    for (int i = 0; i < WAYS; i++) total += aweigh_tb.cores.inv_flits[lines[i]];
    return total;
  endfunction

  // A miss into the full set must evict exactly the line in the given way.
  task automatic expect_victim(int core, int index, int lines [WAYS], int way);
    int counts [WAYS];
    for (int i = 0; i < WAYS; i++) counts[i] = aweigh_tb.cores.inv_flits[lines[i]];
    request(core, RDS, index);
    wait_idle();
    for (int i = 0; i < WAYS; i++)
      if (aweigh_tb.cores.inv_flits[lines[i]] != counts[i] + (i == way ? 1 : 0))
        aweigh_tb.scoreboard.fail($sformatf("miss into a full set evicted way %0d, the pseudo-LRU way is %0d", i, way));
  endtask

  task automatic run_directed();
    int a;
    int b;
    int c;
    int x;
    int y;
    int z;
    int victims;
    int reads;
    int held;
    int hit_line;
    int lru_lines [WAYS];
    int full_set [WAYS];
    int fill [BANKS][WAYS];
    int group [BANKS];
    int earlier [BANKS];
    int wide [BANKS*POOL_PER_BANK];
    int expected;
    int start;
    wait_ready();

    // Writeback meeting a read of the same line, both orders and both channels
    a = core_of(2, 3);
    b = core_of(3, 5);
    x = line(1, 20, 1);
    for (int order = 0; order < 4; order++) begin
      request(a, RDX, x);
      wait_idle();
      case (order)
        0: begin request(a, WB, x, 0); request(b, RDS, x, 0); end
        1: begin request(b, RDS, x, 0); request(a, WB, x, 0); end
        2: begin request(a, WB, x, 0); request(b, RDS, x, 1); end
        default: begin request(b, RDS, x, 1); request(a, WB, x, 0); end
      endcase
      wait_idle();
      if (aweigh_tb.cores.state[b * LINES + x] != aweigh_tb.cores.SHARED)
        aweigh_tb.scoreboard.fail("reader not granted after the writeback race");
      aweigh_tb.cores.drop(b, x);
    end

    // Miss into a full set, with a second reader of the missing line
    for (int i = 0; i < WAYS; i++) request(core_of(i, 0), RDS, line(1, 30, 10 + i));
    wait_idle();
    x = line(1, 30, 40);
    victims = 0;
    for (int i = 0; i < WAYS; i++) victims += aweigh_tb.cores.inv_flits[line(1, 30, 10 + i)];
    reads = aweigh_tb.fabric.reads;
    request(core_of(7, 4), RDS, x, 0);
    cycles(2);
    request(core_of(7, 9), RDS, x, 1);
    wait_idle();
    for (int i = 0; i < WAYS; i++) victims -= aweigh_tb.cores.inv_flits[line(1, 30, 10 + i)];
    if (victims == 0) aweigh_tb.scoreboard.fail("miss into a full set evicted nothing");
    if (aweigh_tb.fabric.reads != reads + 1)
      aweigh_tb.scoreboard.fail($sformatf("line allocated %0d times in a full set", aweigh_tb.fabric.reads - reads));
    y = line(1, 30, 41);
    z = line(1, 30, 42);
    request(core_of(8, 1), RDS, y, 0);
    request(core_of(9, 1), RDS, z, 1);
    wait_idle();
    request(core_of(11, 2), RDX, x);
    wait_idle();

    // Grouped grant of four readers with rsp0 nearly out of credits
    hit_line = line(2, 44, 3);
    for (int k = 0; k < SEG_CORES; k++) request(core_of(2 * (k % 4), k), RDS, hit_line);
    wait_idle();
    x = line(1, 40, 1);
    reads = aweigh_tb.fabric.reads;
    aweigh_tb.fabric.hold_line = x;
    request(core_of(0, 2), RDS, x);
    cycles(20);
    request(core_of(2, 2), RDS, x);
    request(core_of(4, 2), RDS, x);
    request(core_of(6, 2), RDS, x);
    cycles(40);
    aweigh_tb.router.hold_credit[0] = 1;
    for (int k = 0; k < SEG_CORES && aweigh_tb.router.slice_credits[0] > 1; k++) begin
      aweigh_tb.cores.drop(core_of(2 * (k % 4), k), hit_line);
      request(core_of(2 * (k % 4), k), RDS, hit_line);
      cycles(20);
    end
    aweigh_tb.fabric.hold_line = -1;
    cycles(60);
    aweigh_tb.router.set_egress(0, 8, 10, 30);
    aweigh_tb.router.hold_credit[0] = 0;
    wait_idle();
    aweigh_tb.router.set_egress(0, 8, 0, 0);
    if (aweigh_tb.fabric.reads != reads + 1) aweigh_tb.scoreboard.fail("grouped readers caused more than one READ");

    // Back-to-back requests to one set
    x = line(1, 50, 1);
    request(core_of(5, 0), RDS, x);
    wait_idle();
    for (int k = 1; k < 7; k++) begin
      request(core_of(5, k), RDS, x, k % 2);
      request(core_of(5, k + 7), RDS, line(1, 50, 10 + k), (k + 1) % 2);
      cycles(1);
    end
    wait_idle();
    c = aweigh_tb.cores.inv_flits[x];
    request(core_of(9, 0), RDX, x);
    wait_idle();
    if (aweigh_tb.cores.inv_flits[x] != c + 1)
      aweigh_tb.scoreboard.fail($sformatf("%0d INV flits for one segment of sharers", aweigh_tb.cores.inv_flits[x] - c));

    // Deferred requests around the end of a miss
    aweigh_tb.fabric.latency_min = 24;
    aweigh_tb.fabric.latency_max = 24;
    for (int delay = 16; delay < 40; delay += 2) begin
      x = line(1, 60 + delay, 2);
      reads = aweigh_tb.fabric.reads;
      request(core_of(1, 1), RDS, x, 0);
      cycles(delay);
      request(core_of(3, 1), RDS, x, 1);
      wait_idle();
      if (aweigh_tb.fabric.reads != reads + 1) aweigh_tb.scoreboard.fail("deferred reader caused a second READ");
    end
    aweigh_tb.fabric.latency_min = 4;
    aweigh_tb.fabric.latency_max = 12;

    // An INV overtaking a GNT_S, then a RECALL held for its GNT_X
    a = core_of(0, 4);
    b = core_of(1, 4);
    x = line(1, 100, 1);
    y = line(1, 101, 1);
    drain_credits(0, hit_line);
    request(a, RDS, x);
    cycles(60);
    held = aweigh_tb.cores.used_once_grants;
    request(b, RDX, x);
    wait_answer(b, x);
    aweigh_tb.router.hold_credit[0] = 0;
    wait_idle();
    if (aweigh_tb.cores.used_once_grants != held + 1) aweigh_tb.scoreboard.fail("INV did not overtake the GNT_S");
    drain_credits(0, hit_line);
    request(a, RDX, y);
    cycles(60);
    held = aweigh_tb.cores.recalls_held;
    request(b, RDS, y);
    cycles(60);
    aweigh_tb.router.hold_credit[0] = 0;
    wait_idle();
    if (aweigh_tb.cores.recalls_held != held + 1) aweigh_tb.scoreboard.fail("no recall was held for a pending grant");

    // Eviction notice racing an invalidation
    x = line(1, 110, 1);
    for (int order = 0; order < 3; order++) begin
      a = core_of(3, 6);
      b = core_of(12, 6);
      request(a, RDS, x);
      request(core_of(3, 7), RDS, x);
      wait_idle();
      case (order)
        0: begin request(a, EVS, x, 0); request(b, RDX, x, 1); end
        1: begin request(b, RDX, x, 0); request(a, EVS, x, 0); end
        default: begin request(a, EVS, x, 0); request(b, RDX, x, 0); end
      endcase
      wait_idle();
      request(b, WB, x);
      wait_idle();
    end

    // Pseudo-LRU victims in a set filled in way order
    // Set 22 differs from the full set 30 in one address bit, so aliased way
    // addresses show up as an eviction.
    reads = aweigh_tb.fabric.reads;
    for (int i = 0; i < WAYS; i++) begin
      lru_lines[i] = line(1, 22, 10 + i);
      request(core_of(i, 0), RDS, lru_lines[i]);
      wait_idle();
    end
    if (aweigh_tb.fabric.reads != reads + WAYS || inv_total(lru_lines) != 0)
      aweigh_tb.scoreboard.fail("filling an empty set evicted a line");
    request(core_of(0, 1), RDS, lru_lines[0]);
    wait_idle();
    expect_victim(core_of(7, 4), line(1, 22, 40), lru_lines, 8);
    expect_victim(core_of(7, 5), line(1, 22, 41), lru_lines, 4);

    // EVS of the only sharer frees its way
    request(core_of(9, 0), EVS, lru_lines[9]);
    wait_idle();
    c = inv_total(lru_lines);
    request(core_of(7, 6), RDS, line(1, 22, 42));
    wait_idle();
    if (inv_total(lru_lines) != c) aweigh_tb.scoreboard.fail("the way of an evicted sharer was not freed");

    // Grouped grant that adds three segments in the freed ways 11 to 13
    for (int i = 10; i < 14; i++) request(core_of(i, 0), EVS, lru_lines[i]);
    wait_idle();
    x = line(1, 22, 43);
    aweigh_tb.fabric.hold_line = x;
    request(core_of(1, 3), RDS, x);
    cycles(20);
    request(core_of(4, 3), RDS, x);
    request(core_of(9, 3), RDS, x);
    request(core_of(14, 3), RDS, x);
    cycles(40);
    aweigh_tb.fabric.hold_line = -1;
    wait_idle();
    c = aweigh_tb.cores.inv_flits[x];
    request(core_of(6, 3), RDX, x);
    wait_idle();
    if (aweigh_tb.cores.inv_flits[x] != c + 4)
      aweigh_tb.scoreboard.fail($sformatf("%0d INV flits for four segments of sharers", aweigh_tb.cores.inv_flits[x] - c));

    // Upgrade of the only sharer
    a = core_of(10, 2);
    x = line(2, 33, 1);
    request(a, RDS, x);
    wait_idle();
    reads = aweigh_tb.fabric.reads;
    c = aweigh_tb.cores.inv_flits[x];
    request(a, RDX, x);
    wait_answer(a, x, 200);
    if (aweigh_tb.fabric.reads != reads || aweigh_tb.cores.inv_flits[x] != c ||
        aweigh_tb.cores.state[a * LINES + x] != aweigh_tb.cores.MODIFIED)
      aweigh_tb.scoreboard.fail("the only sharer's RDX was not granted in place");
    wait_idle();

    // RETRY with the pool full of readers waiting for a writeback
    a = core_of(6, 6);
    x = line(2, 70, 1);
    request(a, RDX, x);
    wait_idle();
    aweigh_tb.cores.writeback_delay = 200;
    held = aweigh_tb.scoreboard.retries;
    request(core_of(7, 0), RDS, x);
    cycles(20);
    for (int k = 1; k < 25; k++) begin
      request(core_of(7 + k / SEG_CORES, k % SEG_CORES), RDS, x);
      cycles(2);
    end
    aweigh_tb.cores.writeback_delay = 0;
    wait_answer(a, x, 1000);
    if (aweigh_tb.scoreboard.retries == held) aweigh_tb.scoreboard.fail("a full pool gave no RETRY");
    wait_idle();

    // Grouped grants with the free ways moved along a full set
    // Set 102 of every bank is filled one line at a time. Each step frees the
    // next line in fill order and refills the first of the four freed, so the
    // four free ways move along the set and each grant places its three
    // readers in a different group of ways.
    for (int bank = 0; bank < BANKS; bank++)
      for (int i = 0; i < WAYS; i++) fill[bank][i] = line(bank, 102, 20 + i);
    for (int i = 0; i < WAYS; i++) begin
      for (int bank = 0; bank < BANKS; bank++) request(core_of(i, 11), RDS, fill[bank][i]);
      wait_idle();
    end
    for (int i = 0; i < 3; i++)
      for (int bank = 0; bank < BANKS; bank++) request(core_of(i, 11), EVS, fill[bank][i]);
    wait_idle();
    for (int w = 0; w + 3 < WAYS; w++) begin
      for (int bank = 0; bank < BANKS; bank++) request(core_of(w + 3, 11), EVS, fill[bank][w + 3]);
      wait_idle();

      aweigh_tb.fabric.hold_all = 1;
      for (int bank = 0; bank < BANKS; bank++) begin
        group[bank] = line(bank, 102, 60 + w);
        request(core_of(12, w), RDS, group[bank]);
      end
      cycles(20);
      for (int segment = 13; segment < SEGMENTS; segment++)
        for (int bank = 0; bank < BANKS; bank++) request(core_of(segment, w), RDS, group[bank]);
      cycles(40);
      aweigh_tb.fabric.hold_all = 0;
      wait_idle();

      // Every grantee must be listed, so the write invalidates all four segments
      for (int bank = 0; bank < BANKS; bank++) begin
        earlier[bank] = aweigh_tb.cores.inv_flits[group[bank]];
        request(core_of(1, w), RDX, group[bank]);
      end
      wait_idle();
      for (int bank = 0; bank < BANKS; bank++)
        if (aweigh_tb.cores.inv_flits[group[bank]] != earlier[bank] + 4)
          aweigh_tb.scoreboard.fail($sformatf("%0d INV flits after a grouped grant to four segments in bank %0d, step %0d",
                                              aweigh_tb.cores.inv_flits[group[bank]] - earlier[bank], bank, w));
      for (int bank = 0; bank < BANKS; bank++) request(core_of(1, w), WB, group[bank]);
      for (int bank = 0; bank < BANKS; bank++) request(core_of(w, 11), RDS, fill[bank][w]);
      wait_idle();
    end

    // Grouped grant decided right behind a hit to a full set
    // Set 80 of bank 3 is full, and hits to it are the last passes of that
    // bank before the final update. The grant must still list every reader.
    for (int i = 0; i < WAYS; i++) begin
      full_set[i] = line(3, 80, 10 + i);
      request(core_of(i, 13), RDS, full_set[i]);
    end
    wait_idle();
    x = line(3, 81, 1);
    aweigh_tb.fabric.hold_line = x;
    request(core_of(0, 14), RDS, x);
    cycles(20);
    for (int segment = 1; segment < 4; segment++) request(core_of(segment, 14), RDS, x);
    cycles(40);
    for (int i = 0; i < 4; i++) begin
      aweigh_tb.cores.drop(core_of(i, 13), full_set[i]);
      request(core_of(i, 13), RDS, full_set[i]);
    end
    cycles(40);
    aweigh_tb.fabric.hold_line = -1;
    wait_idle();
    c = aweigh_tb.cores.inv_flits[x];
    request(core_of(5, 14), RDX, x);
    wait_idle();
    if (aweigh_tb.cores.inv_flits[x] != c + 4)
      aweigh_tb.scoreboard.fail($sformatf("%0d INV flits after a grouped grant behind a full set",
                                          aweigh_tb.cores.inv_flits[x] - c));

    // Invalidations of all 16 segments through every pool entry
    // Each line misses once and then gets its other 15 segments as hits. The
    // acks stay back until every flit is out, so the 60 writes are open
    // together and each holds its own transaction number.
    for (int i = 0; i < BANKS * POOL_PER_BANK; i++) begin
      wide[i] = line(i / POOL_PER_BANK, 112 + i % POOL_PER_BANK, 3);
      request(core_of(0, i % SEG_CORES), RDS, wide[i]);
    end
    wait_idle();
    for (int segment = 1; segment < SEGMENTS; segment++) begin
      for (int i = 0; i < BANKS * POOL_PER_BANK; i++)
        request(core_of(segment, (i + segment) % SEG_CORES), RDS, wide[i]);
      while (aweigh_tb.router.queued_requests(0) + aweigh_tb.router.queued_requests(1) > 64) cycles(1);
    end
    wait_idle();
    for (int t = 0; t < TXNS; t++) aweigh_tb.cores.inv_segments[t] = '0;
    expected = 0;
    for (int i = 0; i < BANKS * POOL_PER_BANK; i++) expected += aweigh_tb.cores.inv_flits[wide[i]] + SEGMENTS;
    aweigh_tb.cores.hold_acks = 1;
    for (int bank = 0; bank < BANKS; bank++)
      for (int k = 0; k < POOL_PER_BANK; k++)
        request(core_of(k, (2 * k + 8 + bank) % SEG_CORES), RDX, wide[bank * POOL_PER_BANK + k]);
    start = aweigh_tb.scoreboard.cycle;
    forever begin
      c = 0;
      for (int i = 0; i < BANKS * POOL_PER_BANK; i++) c += aweigh_tb.cores.inv_flits[wide[i]];
      if (c >= expected) break;
      if (aweigh_tb.scoreboard.cycle - start > 2500) begin
        aweigh_tb.scoreboard.fail($sformatf("%0d of %0d INV flits for 60 writes to lines of 16 segments",
                                            c - expected + BANKS * POOL_PER_BANK * SEGMENTS,
                                            BANKS * POOL_PER_BANK * SEGMENTS));
        break;
      end
      cycles(1);
    end
    cycles(20);
    for (int bank = 0; bank < BANKS; bank++)
      for (int k = 0; k < POOL_PER_BANK; k++)
        if (aweigh_tb.cores.inv_segments[16 * bank + k] != 16'hffff)
          aweigh_tb.scoreboard.fail($sformatf("transaction %0d invalidated segments %h of all 16",
                                              16 * bank + k, aweigh_tb.cores.inv_segments[16 * bank + k]));
    aweigh_tb.cores.hold_acks = 0;
    wait_idle();
    final_checks();
  endtask

  // CONFIGURATION
  task automatic run_config();
    logic [31:0] value;
    int w;
    int x;
    int y;
    int base;
    int reads;
    int grants;
    int start;
    int owner;
    int owned;
    int retries;
    wait_ready();

    // Reset values and plain accesses
    for (int b = 0; b < BANKS; b++) begin
      check_register(b, int'(REG_WAY_DISABLE), '0, '1);
      check_register(b, int'(REG_BANK_STATUS), '0, '1);
      check_register(b, int'(REG_INJECT), '0, '1);
      check_register(b, 7, '0, '1);
      write_register(b, int'(REG_WAY_DISABLE), 32'hffff_a5c3, 32'h0000_a5c3, '1);
      check_register(b, int'(REG_WAY_DISABLE), 32'h0000_a5c3, '1);
      write_register(b, int'(REG_INJECT), 32'h0000_3bf2, 32'h0000_3bf2, 32'h0000_3ff3);
      check_register(b, int'(REG_INJECT), 32'h0000_3bf2, 32'h0000_3ff3);
      for (int register = 3; register < 16; register++) write_register(b, register, '1, '0, '1);
      check_register(b, int'(REG_WAY_DISABLE), 32'h0000_a5c3, '1);
      check_register(b, int'(REG_INJECT), 32'h0000_3bf2, 32'h0000_3ff3);
      check_register(b, int'(REG_BANK_STATUS), '0, '1);
      write_register(b, int'(REG_WAY_DISABLE), '0, '0, '1);
      write_register(b, int'(REG_INJECT), '0, '0, 32'h0000_3ff3);
      write_register(b, int'(REG_BANK_STATUS), '1, '0, '1);
    end
    check_register(int'(CFG_TRACKER), int'(REG_TRK_STATUS), '0, 32'h0000_000f);
    write_register(int'(CFG_TRACKER), int'(REG_TRK_STATUS), '1, '0, 32'h0000_000f);
    check_register(int'(CFG_TRACKER), int'(REG_TRK_COUNTS), '0, 32'h00ff_ffff);
    check_register(int'(CFG_TRACKER), 5, '0, '1);

    // Acks of the other epoch and acks for an entry with nothing to count
    aweigh_tb.router.push_ack(0, 16'h8000 | (6'd62 << AK_TXN_LSB) | (5'd1 << AK_COUNT_LSB), {16'hffff, 48'h0});
    aweigh_tb.router.push_ack(1, (6'd61 << AK_TXN_LSB) | (5'd1 << AK_COUNT_LSB), {16'hffff, 48'h0});
    cycles(20);
    check_register(int'(CFG_TRACKER), int'(REG_TRK_COUNTS), 32'h0000_0101, 32'h00ff_ffff);
    for (int register = 2; register < 16; register++) write_register(int'(CFG_TRACKER), register, '1, '0, '1);
    check_register(int'(CFG_TRACKER), int'(REG_TRK_COUNTS), 32'h0000_0101, 32'h00ff_ffff);
    write_register(int'(CFG_TRACKER), int'(REG_TRK_COUNTS), 32'h1, '0, 32'h00ff_ffff);

    owner = core_of(11, 12);
    owned = line(0, 60, 701);
    request(owner, RDX, owned);
    wait_idle();

    // Acks for open entries that expect none
    // Each of the 60 pool entries holds a miss whose READ is kept back, and
    // gets an ack of count 0 with the writeback flag and one of count 1. They
    // go one at a time over the four channels and must all be dropped.
    aweigh_tb.fabric.hold_all = 1;
    reads = aweigh_tb.fabric.reads;
    grants = aweigh_tb.scoreboard.grants;
    for (int b = 0; b < BANKS; b++)
      for (int k = 0; k < POOL_PER_BANK; k++) request(core_of(k, 4 + b), RDS, line(b, 40 + k, 700));
    start = aweigh_tb.scoreboard.cycle;
    while (aweigh_tb.fabric.reads < reads + BANKS * POOL_PER_BANK) begin
      cycles(1);
      if (aweigh_tb.scoreboard.cycle - start > 2000) begin
        aweigh_tb.scoreboard.fail("bench: the misses of the ack test sent no READ");
        break;
      end
    end
    for (int b = 0; b < BANKS; b++) begin
      for (int k = 0; k < POOL_PER_BANK; k++) begin
        for (int count = 0; count < 2; count++) begin
          aweigh_tb.router.push_ack((k + b + count) % 4,
                                    {aweigh_tb.refmodel.epoch, 6'(16 * b + k), 5'(count), count == 0, 3'b000},
                                    {16'hffff, 48'h0});
          cycles(3);
        end
      end
    end
    cycles(20);
    check_register(int'(CFG_TRACKER), int'(REG_TRK_COUNTS), (2 * BANKS * POOL_PER_BANK) << 8, 32'h00ff_ffff);

    // An owner's RDS needs no pool entry, so it is granted with the pool full
    retries = aweigh_tb.scoreboard.retries;
    if (!aweigh_tb.cores.read_owned(owner, owned)) aweigh_tb.scoreboard.fail("bench: the owner cannot read its line");
    wait_answer(owner, owned, 300);
    if (aweigh_tb.scoreboard.retries != retries)
      aweigh_tb.scoreboard.fail("an owner's RDS was answered RETRY with the pool full");
    grants++;  // the owner's GNT_X
    aweigh_tb.fabric.hold_all = 0;
    wait_idle();
    if (aweigh_tb.scoreboard.grants != grants + BANKS * POOL_PER_BANK)
      aweigh_tb.scoreboard.fail($sformatf("%0d of 60 misses granted after the dropped acks",
                                          aweigh_tb.scoreboard.grants - grants));
    write_register(int'(CFG_TRACKER), int'(REG_TRK_COUNTS), 32'h1, '0, 32'h00ff_ffff);

    // WAY_DISABLE in mid-traffic
    for (int i = 0; i < 20; i++) pool_lines.push_back(line(0, 7, 500 + i));
    for (int i = 0; i < 20; i++) pool_lines.push_back(line(2, 7, 600 + i));
    for (int segment = 0; segment < SEGMENTS; segment++) pool_cores.push_back(core_of(segment, 9));
    start_traffic(40);
    write_register(1, int'(REG_WAY_DISABLE), 32'hfffc, 32'hfffc, 32'hffff);
    x = line(1, 12, 1);
    y = line(1, 12, 2);
    request(core_of(4, 0), RDS, x);
    request(core_of(4, 1), RDS, y);
    wait_answer(core_of(4, 0), x);
    wait_answer(core_of(4, 1), y);
    write_register(1, int'(REG_WAY_DISABLE), 32'hfffe, 32'hfffe, 32'hffff);
    base = aweigh_tb.cores.inv_flits[x] + aweigh_tb.cores.inv_flits[y];
    request(core_of(4, 2), RDS, line(1, 12, 3));
    wait_answer(core_of(4, 2), line(1, 12, 3));
    cycles(20);
    if (aweigh_tb.cores.inv_flits[x] + aweigh_tb.cores.inv_flits[y] != base + 1)
      aweigh_tb.scoreboard.fail("a line allocated into a disabled way");
    // The survivor sits in the disabled way and must still hit.
    w = aweigh_tb.cores.state[core_of(4, 0) * LINES + x] == aweigh_tb.cores.SHARED ? x : y;
    base = aweigh_tb.cores.inv_flits[w];
    request(core_of(4, 5), RDS, w);
    wait_answer(core_of(4, 5), w);
    request(core_of(4, 6), RDS, line(1, 12, 4));
    wait_answer(core_of(4, 6), line(1, 12, 4));
    cycles(20);
    if (aweigh_tb.cores.inv_flits[w] != base)
      aweigh_tb.scoreboard.fail("an entry in a disabled way stopped matching");
    final_checks();
    write_register(1, int'(REG_WAY_DISABLE), 32'h0, 32'h0, 32'hffff);

    // Single-bit error, corrected and counted
    w = 5;
    x = line(3, 33, 1);
    write_register(3, int'(REG_WAY_DISABLE), ~(32'h1 << w), ~(32'h1 << w), 32'hffff);
    request(core_of(6, 1), RDS, x);
    wait_idle();
    write_register(3, int'(REG_INJECT), (w << 4) | (13 << 8) | 1, '0, '0);
    request(core_of(6, 2), RDS, x);
    wait_idle();
    check_register(3, int'(REG_INJECT), '0, 32'h1);
    request(core_of(6, 3), RDS, x);
    wait_idle();
    check_register(3, int'(REG_BANK_STATUS), 32'h0001_0000, 32'h00ff_0001);
    write_register(3, int'(REG_BANK_STATUS), 32'h0, 32'h0001_0000, 32'h00ff_0001);
    request(core_of(9, 3), RDX, x);
    wait_idle();
    write_register(3, int'(REG_BANK_STATUS), 32'h1, '0, 32'h00ff_0001);

    // Double-bit error: fatal with set and way, entry written empty
    w = 10;
    write_register(3, int'(REG_WAY_DISABLE), ~(32'h1 << w), ~(32'h1 << w), 32'hffff);
    y = line(3, 34, 1);
    request(core_of(6, 1), RDS, y);
    wait_idle();
    write_register(3, int'(REG_INJECT), (w << 4) | (40 << 8) | 3, '0, '0);
    request(core_of(6, 2), RDS, y);
    wait_idle();
    aweigh_tb.cores.drop(core_of(6, 1), y);
    aweigh_tb.cores.drop(core_of(6, 2), y);
    reads = aweigh_tb.fabric.reads;
    request(core_of(6, 3), RDS, y);
    wait_idle();
    if (aweigh_tb.fabric.reads != reads + 1) aweigh_tb.scoreboard.fail("an uncorrectable entry still matched");
    check_register(3, int'(REG_BANK_STATUS), 1 | (34 << 1) | (w << 8), 32'h0000_1fff);
    write_register(3, int'(REG_BANK_STATUS), 32'h1, '0, 32'h00ff_0001);
    write_register(3, int'(REG_WAY_DISABLE), 32'h0, 32'h0, 32'hffff);
    final_checks();
  endtask

  // CORE RESET
  task automatic run_core_reset();
    int shared;
    int invalidations;
    int first;
    int late;
    int old_responses;
    int x;
    aweigh_tb.router.set_egress(0, 6, 0, 6);
    aweigh_tb.router.set_egress(1, 6, 0, 6);
    aweigh_tb.router.set_egress(2, 4, 0, 6);
    aweigh_tb.fabric.latency_min = 10;
    aweigh_tb.fabric.latency_max = 40;
    wait_ready();
    for (int i = 0; i < 24; i++) pool_lines.push_back(line(i % BANKS, 3 + i % 5, 700 + i));
    for (int segment = 0; segment < SEGMENTS; segment++)
      for (int k = 0; k < 2; k++) pool_cores.push_back(core_of(segment, k * 7 + segment % 3));
    shared = line(1, 90, 1);
    for (int segment = 0; segment < 3; segment++) request(core_of(segment, 12), RDS, shared);
    wait_idle();
    start_traffic(50);
    cycles(1200);

    // An INV whose acks are kept back and a READ whose response is kept
    // back leave acks and a fabric response of the old epoch for later.
    x = line(1, 91, 1);
    aweigh_tb.cores.hold_ack_line = shared;
    aweigh_tb.fabric.hold_line = x;
    invalidations = aweigh_tb.cores.inv_flits[shared];
    request(core_of(3, 12), RDX, shared);
    request(core_of(4, 12), RDS, x);
    while (aweigh_tb.cores.inv_flits[shared] < invalidations + 3 || aweigh_tb.fabric.read_count[x] == 0) cycles(1);
    cycles(10);
    #(0.3);
    traffic_on = 0;
    aweigh_tb.core_rst_n = 0;
    aweigh_tb.refmodel.epoch = !aweigh_tb.refmodel.epoch;
    aweigh_tb.cores.flush_expected = 1;
    aweigh_tb.scoreboard.flush_phase = 1;
    aweigh_tb.router.grant_delay = 3;
    cycles(6);
    aweigh_tb.cores.hold_acks = 1;
    aweigh_tb.cores.hold_ack_line = -1;
    aweigh_tb.fabric.hold_line = -1;
    aweigh_tb.core_rst_n = 1;
    x = line(2, 9, 900);

    // The first request goes in the first cycle that a credit allows
    while (aweigh_tb.router.req_credits[0] == 0) begin
      cycles(1);
      if (aweigh_tb.router.release_cycle + 3000 < aweigh_tb.scoreboard.cycle) begin
        aweigh_tb.scoreboard.fail("no request credit after the core reset");
        return;
      end
    end
    first = aweigh_tb.router.first_credit_cycle;
    $display("first ingress credit %0d cycles after the reset", first - aweigh_tb.router.release_cycle);
    request(core_of(5, 5), RDS, x, 0);

    // Acks stay back until the flush has been seen in progress
    check_register(int'(CFG_TRACKER), int'(REG_TRK_STATUS), 32'hc, 32'hf);
    aweigh_tb.cores.hold_acks = 0;

    // The flush ends once every core has answered
    while (aweigh_tb.cores.flush_acks_sent < CORES) cycles(1);
    if (aweigh_tb.cores.flush_flits != SEGMENTS)
      aweigh_tb.scoreboard.fail($sformatf("%0d FLUSH flits", aweigh_tb.cores.flush_flits));
    cycles(40);
    check_register(int'(CFG_TRACKER), int'(REG_TRK_STATUS), 32'h8, 32'hf);
    aweigh_tb.cores.flush_expected = 0;
    late = aweigh_tb.cores.late_acks;
    old_responses = aweigh_tb.fabric.old_epoch_taken;
    $display("late acks %0d, old fabric responses %0d", late, old_responses);
    if (late == 0 || old_responses == 0) aweigh_tb.scoreboard.fail("no ack or fabric response of the old epoch");

    // Normal traffic afterwards
    start_traffic(50);
    cycles(1500);
    final_checks((old_responses > 255 ? 255 : old_responses) << 16 | (late > 255 ? 255 : late),
                 32'h00ff_ffff);
  endtask

  // Every pool entry holds a recall whose owner's writeback is matched to it.
  // At least 40 of the WRITEs are taken and kept back, the rest stay queued in
  // the slice, when the fabric is reset. Every WRITE is sent again, so all 60
  // readers are granted and all 60 writers get one WB_ACK each, with no ERR and
  // no WB sent again. Each reset after the first catches the WRITEs that the
  // slice has sent again.
  task automatic matched_writebacks_at_reset(int resets);
    int recalled [$];
    int errors;
    int grants;
    int acks;
    int resent;
    int writes;
    int start;
    int recalls;
    int c;
    int percent;
    percent = aweigh_tb.cores.write_percent;
    aweigh_tb.cores.write_percent = 100;
    for (int b = 0; b < BANKS; b++)
      for (int k = 0; k < POOL_PER_BANK; k++) begin
        recalled.push_back(line(b, 100 + k, 830));
        request(core_of(k, 12 + b), RDX, recalled[$]);
      end
    wait_idle();
    aweigh_tb.fabric.hold_all = 1;
    writes = aweigh_tb.fabric.writes;
    errors = aweigh_tb.scoreboard.errors;
    grants = aweigh_tb.scoreboard.grants;
    acks = aweigh_tb.cores.writeback_acks;
    resent = aweigh_tb.cores.writebacks_resent;
    recalls = 0;
    for (int i = 0; i < recalled.size(); i++) recalls += aweigh_tb.cores.inv_flits[recalled[i]];
    for (int b = 0; b < BANKS; b++)
      for (int k = 0; k < POOL_PER_BANK; k++)
        request(core_of((k + 5) % SEGMENTS, 12 + b), RDX, recalled[b * POOL_PER_BANK + k]);

    // A reader that arrives while writeback passes hold the last free pool
    // entries is answered RETRY and sends again, so wait for all 60 recalls
    start = aweigh_tb.scoreboard.cycle;
    forever begin
      c = 0;
      for (int i = 0; i < recalled.size(); i++) c += aweigh_tb.cores.inv_flits[recalled[i]];
      if (c >= recalls + recalled.size() && aweigh_tb.fabric.writes >= writes + 40) break;
      if (aweigh_tb.scoreboard.cycle - start > 3000) begin
        aweigh_tb.scoreboard.fail($sformatf("bench: %0d of 60 recalls and %0d of 40 WRITEs before the reset",
                                            c - recalls, aweigh_tb.fabric.writes - writes));
        break;
      end
      cycles(1);
    end

    for (int reset = 1; reset <= resets; reset++) begin
      aweigh_tb.fabric.ready_percent = 0;
      cycles(200);
      @(negedge aweigh_tb.fabric_clk);
      #(0.2);
      $display("%0d fabric reset %0d with %0d WRITEs held by the fabric", aweigh_tb.scoreboard.cycle, reset,
               aweigh_tb.fabric.held_request.size());
      aweigh_tb.fabric_rst_n = 0;
      repeat (8) @(negedge aweigh_tb.fabric_clk);
      aweigh_tb.fabric.hold_all = reset < resets;
      aweigh_tb.fabric.ready_percent = 100;
      #(0.3);
      aweigh_tb.fabric_rst_n = 1;
      if (reset == resets) break;

      // The next reset comes once the slice has sent 40 WRITEs again
      writes = aweigh_tb.fabric.writes;
      start = aweigh_tb.scoreboard.cycle;
      while (aweigh_tb.fabric.writes < writes + 40) begin
        cycles(1);
        if (aweigh_tb.scoreboard.cycle - start > 2000) begin
          aweigh_tb.scoreboard.fail($sformatf("%0d of 60 WRITEs sent again after fabric reset %0d",
                                              aweigh_tb.fabric.writes - writes, reset));
          break;
        end
      end
    end

    start = aweigh_tb.scoreboard.cycle;
    while (aweigh_tb.scoreboard.grants < grants + BANKS * POOL_PER_BANK ||
           aweigh_tb.cores.writeback_acks < acks + BANKS * POOL_PER_BANK) begin
      cycles(1);
      if (aweigh_tb.scoreboard.cycle - start > 2000) begin
        aweigh_tb.scoreboard.fail($sformatf("%0d grants to 60 readers and %0d WB_ACK to their 60 matched writers after the reset",
                                            aweigh_tb.scoreboard.grants - grants, aweigh_tb.cores.writeback_acks - acks));
        break;
      end
    end
    wait_idle();
    $display("after %0d fabric resets: %0d grants, %0d WB_ACK, %0d ERR, %0d WB sent again", resets,
             aweigh_tb.scoreboard.grants - grants, aweigh_tb.cores.writeback_acks - acks,
             aweigh_tb.scoreboard.errors - errors, aweigh_tb.cores.writebacks_resent - resent);
    if (aweigh_tb.scoreboard.grants != grants + BANKS * POOL_PER_BANK ||
        aweigh_tb.cores.writeback_acks != acks + BANKS * POOL_PER_BANK)
      aweigh_tb.scoreboard.fail($sformatf("%0d grants and %0d WB_ACK for 60 readers and their 60 matched writers",
                                          aweigh_tb.scoreboard.grants - grants, aweigh_tb.cores.writeback_acks - acks));
    if (aweigh_tb.scoreboard.errors != errors)
      aweigh_tb.scoreboard.fail($sformatf("%0d ERR for 60 readers and their 60 matched writers at the reset",
                                          aweigh_tb.scoreboard.errors - errors));
    if (aweigh_tb.cores.writebacks_resent != resent)
      aweigh_tb.scoreboard.fail($sformatf("%0d matched writers sent their WB again", aweigh_tb.cores.writebacks_resent - resent));
    aweigh_tb.cores.write_percent = percent;
    check_register(int'(CFG_TRACKER), int'(REG_TRK_STATUS), 32'h1, 32'hf);
    write_register(int'(CFG_TRACKER), int'(REG_TRK_STATUS), 32'h1, 32'h0, 32'hf);
  endtask

  // FABRIC RESET
  task automatic run_fabric_reset();
    int owned [$];
    int errors;
    int answered;
    int acks;
    int resent;
    int refused;
    int x;
    int y;
    int z;
    int w;
    aweigh_tb.cores.write_percent = 100;
    aweigh_tb.scoreboard.error_allowed = 1;
    aweigh_tb.fabric.latency_min = 10;
    aweigh_tb.fabric.latency_max = 30;
    wait_ready();

    // A fabric error response first
    x = line(0, 40, 1);
    aweigh_tb.fabric.error_line = x;
    errors = aweigh_tb.scoreboard.errors;
    request(core_of(2, 2), RDS, x);
    wait_idle();
    if (aweigh_tb.scoreboard.errors != errors + 1) aweigh_tb.scoreboard.fail("fabric error gave no ERR");
    check_register(int'(CFG_TRACKER), int'(REG_TRK_STATUS), 32'h1, 32'hf);
    for (int register = 2; register < 16; register++) write_register(int'(CFG_TRACKER), register, '1, '0, '1);
    check_register(int'(CFG_TRACKER), int'(REG_TRK_STATUS), 32'h1, 32'hf);
    write_register(int'(CFG_TRACKER), int'(REG_TRK_STATUS), 32'h1, 32'h0, 32'hf);

    // Owners whose writebacks will meet the reset
    for (int i = 0; i < 8; i++) begin
      owned.push_back(line(i % BANKS, 50 + i, 800));
      request(core_of(8 + i, 8), RDX, owned[i]);
    end
    y = line(2, 58, 801);
    request(core_of(5, 8), RDX, y);
    wait_idle();
    for (int i = 0; i < 30; i++) pool_lines.push_back(line(i % BANKS, 60 + i % 7, 810 + i));
    for (int segment = 0; segment < SEGMENTS; segment++) pool_cores.push_back(core_of(segment, 3));
    pool_reads_only = 1;
    start_traffic(50);
    cycles(600);
    aweigh_tb.fabric.hold_all = 1;
    acks = aweigh_tb.cores.writeback_acks;
    resent = aweigh_tb.cores.writebacks_resent;
    refused = aweigh_tb.cores.writebacks_refused;
    w = line(0, 47, 3);
    request(core_of(10, 9), RDS, w);

    // Under this traffic reads may wait for their bank behind earlier
    // waiters, and the bank's tracker entries can all be taken for a while.
    for (int waited = 0; waited < 1000 && aweigh_tb.fabric.read_count[w] == 0; waited++) cycles(1);
    for (int i = 0; i < 8; i++) request(core_of(8 + i, 8), WB, owned[i]);
    request(core_of(6, 9), RDS, y);
    cycles(60);
    if (aweigh_tb.fabric.read_count[w] == 0) aweigh_tb.scoreboard.fail($sformatf("bench: no READ for line %0d", w));
    errors = aweigh_tb.scoreboard.errors;

    @(negedge aweigh_tb.fabric_clk);
    #(0.2);
    aweigh_tb.fabric_rst_n = 0;
    answered = aweigh_tb.scoreboard.answered;
    repeat (2) @(negedge aweigh_tb.fabric_clk);

    // A miss that arrives during the reset waits for it
    z = line(3, 47, 2);
    request(core_of(9, 9), RDS, z);
    repeat (8) @(negedge aweigh_tb.fabric_clk);
    aweigh_tb.fabric.hold_all = 0;
    if (aweigh_tb.scoreboard.answered == answered) aweigh_tb.scoreboard.fail("no response during the fabric reset");
    #(0.3);
    aweigh_tb.fabric_rst_n = 1;

    // An access in the first cycle after the reset
    @(aweigh_tb.tick);
    x = line(1, 45, 2);
    request(core_of(4, 4), RDS, x);
    wait_answer(core_of(4, 4), x);
    if (aweigh_tb.cores.state[core_of(4, 4) * LINES + x] != aweigh_tb.cores.SHARED)
      aweigh_tb.scoreboard.fail("the access after the fabric reset was not granted");
    wait_answer(core_of(9, 9), z);
    if (aweigh_tb.cores.state[core_of(9, 9) * LINES + z] != aweigh_tb.cores.SHARED)
      aweigh_tb.scoreboard.fail("a miss during the fabric reset was not granted after it");
    cycles(400);
    traffic_on = 0;
    wait_idle();

    // The READ caught by the reset ends in ERR, the WRITEs are sent again
    if (aweigh_tb.scoreboard.errors == errors) aweigh_tb.scoreboard.fail("no ERR for transactions waiting on the fabric");
    if (aweigh_tb.cores.state[core_of(10, 9) * LINES + w] != aweigh_tb.cores.INVALID)
      aweigh_tb.scoreboard.fail($sformatf("the READ of line %0d caught by the fabric reset was granted", w));
    if (aweigh_tb.cores.state[core_of(6, 9) * LINES + y] != aweigh_tb.cores.SHARED)
      aweigh_tb.scoreboard.fail($sformatf("the recall of line %0d whose WRITE the fabric reset caught was not granted", y));
    // A WB that found no tracker entry was answered RETRY and sent again,
    // which the traffic can cause; any other WB sent again is a fault.
    if (aweigh_tb.cores.writeback_acks != acks + 9
        || aweigh_tb.cores.writebacks_resent - resent != aweigh_tb.cores.writebacks_refused - refused)
      aweigh_tb.scoreboard.fail($sformatf("%0d WB_ACK and %0d WB sent again (%0d after RETRY) for 8 writers and a matched writer at the reset",
                                          aweigh_tb.cores.writeback_acks - acks, aweigh_tb.cores.writebacks_resent - resent,
                                          aweigh_tb.cores.writebacks_refused - refused));
    check_register(int'(CFG_TRACKER), int'(REG_TRK_STATUS), 32'h1, 32'hf);
    write_register(int'(CFG_TRACKER), int'(REG_TRK_STATUS), 32'h1, 32'h0, 32'hf);

    matched_writebacks_at_reset(1);
    start_traffic(50);
    cycles(600);
    final_checks();
  endtask

  // Matched writebacks at a fabric reset, and a second reset that catches the
  // WRITEs sent again
  task automatic run_fabric_reset_resend();
    int writer;
    int owner;
    int reader;
    int x;
    int errors;
    int acks;
    int resent;
    int writes;
    int owned [WAYS];
    int recalls [WAYS];
    int victim;
    aweigh_tb.cores.write_percent = 100;
    aweigh_tb.fabric.latency_min = 10;
    aweigh_tb.fabric.latency_max = 30;
    wait_ready();
    matched_writebacks_at_reset(2);

    // A writeback caught by two resets, with requests queued behind it
    // The new owner's RDX misses and waits behind the writeback, and the
    // reader's RDX waits behind the owner. Both go in after the first reset.
    writer = core_of(3, 6);
    owner = core_of(4, 6);
    reader = core_of(5, 6);
    x = line(0, 120, 850);
    watch(x);
    request(writer, RDX, x);
    wait_idle();
    errors = aweigh_tb.scoreboard.errors;
    acks = aweigh_tb.cores.writeback_acks;
    resent = aweigh_tb.cores.writebacks_resent;
    aweigh_tb.fabric.hold_line = x;
    writes = aweigh_tb.fabric.writes;
    request(writer, WB, x);
    for (int reset = 1; reset <= 2; reset++) begin
      wait_write(writer, writes + reset);
      cycles(20);
      @(negedge aweigh_tb.fabric_clk);
      #(0.2);
      aweigh_tb.fabric_rst_n = 0;
      repeat (8) @(negedge aweigh_tb.fabric_clk);
      if (reset == 2) aweigh_tb.fabric.hold_line = -1;
      #(0.3);
      aweigh_tb.fabric_rst_n = 1;
      if (reset == 1) begin
        request(owner, RDX, x);
        cycles(40);
        request(reader, RDX, x);
      end
    end
    wait_idle();
    if (aweigh_tb.cores.state[reader * LINES + x] != aweigh_tb.cores.MODIFIED)
      aweigh_tb.scoreboard.fail("the recall behind a writeback caught by two resets was not granted");
    if (aweigh_tb.scoreboard.errors != errors)
      aweigh_tb.scoreboard.fail($sformatf("%0d ERR around a writeback caught by two resets", aweigh_tb.scoreboard.errors - errors));
    if (aweigh_tb.cores.writeback_acks != acks + 2 || aweigh_tb.cores.writebacks_resent != resent)
      aweigh_tb.scoreboard.fail($sformatf("%0d WB_ACK and %0d WB sent again for the writer and the new owner",
                                          aweigh_tb.cores.writeback_acks - acks, aweigh_tb.cores.writebacks_resent - resent));
    check_register(int'(CFG_TRACKER), int'(REG_TRK_STATUS), 32'h1, 32'hf);
    write_register(int'(CFG_TRACKER), int'(REG_TRK_STATUS), 32'h1, 32'h0, 32'hf);

    // An eviction whose matched WRITE the reset catches
    // Every way of the set is owned, so the miss into it recalls the victim's
    // owner, whose WB is matched to the eviction.
    for (int i = 0; i < WAYS; i++) begin
      owned[i] = line(3, 30, 860 + i);
      request(core_of(i, 7), RDX, owned[i]);
    end
    wait_idle();
    for (int i = 0; i < WAYS; i++) recalls[i] = aweigh_tb.cores.inv_flits[owned[i]];
    errors = aweigh_tb.scoreboard.errors;
    acks = aweigh_tb.cores.writeback_acks;
    resent = aweigh_tb.cores.writebacks_resent;
    writes = aweigh_tb.fabric.writes;
    aweigh_tb.fabric.hold_all = 1;
    x = line(3, 30, 900);
    request(core_of(0, 8), RDS, x);
    wait_write(core_of(0, 8), writes + 1);
    cycles(20);
    @(negedge aweigh_tb.fabric_clk);
    #(0.2);
    aweigh_tb.fabric_rst_n = 0;
    repeat (8) @(negedge aweigh_tb.fabric_clk);
    aweigh_tb.fabric.hold_all = 0;
    #(0.3);
    aweigh_tb.fabric_rst_n = 1;
    wait_idle();
    victim = -1;
    for (int i = 0; i < WAYS; i++)
      if (aweigh_tb.cores.inv_flits[owned[i]] != recalls[i]) victim = victim < 0 ? i : WAYS;
    if (victim < 0 || victim == WAYS)
      aweigh_tb.scoreboard.fail("bench: the miss into the full set did not recall exactly one owner");
    if (aweigh_tb.cores.state[core_of(0, 8) * LINES + x] != aweigh_tb.cores.SHARED)
      aweigh_tb.scoreboard.fail("the miss behind an eviction caught by the fabric reset was not granted");
    if (aweigh_tb.scoreboard.errors != errors || aweigh_tb.cores.writeback_acks != acks + 1 ||
        aweigh_tb.cores.writebacks_resent != resent)
      aweigh_tb.scoreboard.fail($sformatf("%0d ERR, %0d WB_ACK and %0d WB sent again for the writer of an eviction",
                                          aweigh_tb.scoreboard.errors - errors, aweigh_tb.cores.writeback_acks - acks,
                                          aweigh_tb.cores.writebacks_resent - resent));
    if (victim >= 0 && victim < WAYS) begin
      request(core_of(15, 8), RDS, owned[victim]);
      wait_idle();
    end
    check_register(int'(CFG_TRACKER), int'(REG_TRK_STATUS), 32'h1, 32'hf);
    write_register(int'(CFG_TRACKER), int'(REG_TRK_STATUS), 32'h1, 32'h0, 32'hf);
    final_checks();
  endtask

  // FILL
  task automatic run_fill();
    int x;
    int held;
    aweigh_tb.fabric.latency_min = 6;
    aweigh_tb.fabric.latency_max = 20;
    wait_ready();

    // Sixteen lines fill set 20 of bank 2
    for (int i = 0; i < WAYS; i++) request(core_of(i, 15), RDS, line(2, 20, 1 + i));
    wait_idle();

    // With the memory side stalled, readers pile up behind one busy line
    aweigh_tb.fabric.hold_all = 1;
    held = aweigh_tb.scoreboard.retries;
    x = line(2, 20, 50);
    request(core_of(0, 0), RDS, x);
    cycles(10);
    for (int k = 1; k < 40; k++) begin
      request(core_of(k / SEG_CORES, k % SEG_CORES), k % 3 == 0 ? RDX : RDS,
              k % 5 == 0 ? line(2, 20, 60 + k) : x);
      cycles(1);
    end
    cycles(300);
    if (aweigh_tb.scoreboard.retries == held) aweigh_tb.scoreboard.fail("the full pool gave no RETRY");
    $display("retries while full: %0d", aweigh_tb.scoreboard.retries - held);
    aweigh_tb.fabric.hold_all = 0;
    wait_idle();
    final_checks();
  endtask

  // PARK ORDER
  function automatic string core_list(int cores [$]);
    string text;
    text = "";
    foreach (cores[i]) text = i == 0 ? $sformatf("%0d", cores[i]) : $sformatf("%s %0d", text, cores[i]);
    return text;
  endfunction

  // Every waiter on the line must be granted ownership in arrival order. A
  // waiter's entry is the transaction number of the recall sent just before
  // its grant (of the fabric READ for the first grant). The case itself fails
  // when the waiters from first_waiter on did not take entries in the order
  // it meant: rising with arrival, or falling when reversed is set.
  task automatic check_grant_order(int index, int arrival [$], int first_waiter, bit reversed);
    int seen [$];
    int entries [$];
    int arrival_entries [$];
    int last_txn;
    bit ordered;
    string meant;
    last_txn = -1;
    for (int i = 0; i < event_line.size(); i++) begin
      if (event_line[i] != index) continue;
      if (event_kind[i] == EVENT_READ || event_kind[i] == EVENT_INV + int'(INV_RECALL_I)) last_txn = event_txn[i];
      if (event_kind[i] == int'(RSP_GNT_X)) begin
        seen.push_back(event_core[i]);
        entries.push_back(last_txn);
      end
    end
    foreach (arrival[i]) begin
      arrival_entries.push_back(-1);
      foreach (seen[k]) if (seen[k] == arrival[i]) arrival_entries[i] = entries[k];
    end
    $display("line %0d: arrival order %s in entries %s, granted in order %s", index, core_list(arrival),
             core_list(arrival_entries), core_list(seen));
    if (core_list(seen) != core_list(arrival)) begin
      aweigh_tb.scoreboard.fail($sformatf("waiters on line %0d served out of arrival order: expected cores %s, seen %s (entries in arrival order %s)",
                                          index, core_list(arrival), core_list(seen), core_list(arrival_entries)));
      return;
    end
    ordered = 1;
    for (int i = first_waiter + 1; i < arrival_entries.size(); i++)
      if (reversed ? arrival_entries[i] >= arrival_entries[i - 1] : arrival_entries[i] <= arrival_entries[i - 1])
        ordered = 0;
    meant = "rising";
    if (reversed) meant = "falling";
    if (!ordered)
      aweigh_tb.scoreboard.fail($sformatf("bench: waiters on line %0d took entries %s, not %s with their arrival",
                                          index, core_list(arrival_entries), meant));
  endtask

  task automatic hold_miss(int core, int index);
    int start;
    aweigh_tb.fabric.hold_line = index;
    request(core, RDX, index, core / SEG_CORES % 2);
    start = aweigh_tb.scoreboard.cycle;
    while (aweigh_tb.fabric.read_count[index] == 0) begin
      cycles(1);
      if (aweigh_tb.scoreboard.cycle - start > 500) begin
        aweigh_tb.scoreboard.fail($sformatf("bench: no READ for line %0d", index));
        return;
      end
    end
  endtask

  // Three RDX on req0 whose entries fall as they arrive. Two misses on other
  // lines of the bank take the next two entries, the lower one for longer,
  // so the first waiter takes the entry above them, the second the one the
  // shorter miss frees and the third the lowest. No rotation of entry order
  // then gives the arrival order.
  task automatic reversed_waiters(int index, int waiters [$], int fillers [2], int filler_lines [2]);
    int start;
    for (int i = 0; i < 2; i++) begin
      aweigh_tb.fabric.latency_min = 240 - 160 * i;
      aweigh_tb.fabric.latency_max = 240 - 160 * i;
      request(fillers[i], RDS, filler_lines[i], 0);
      start = aweigh_tb.scoreboard.cycle;
      while (aweigh_tb.fabric.read_count[filler_lines[i]] == 0) begin
        cycles(1);
        if (aweigh_tb.scoreboard.cycle - start > 500) begin
          aweigh_tb.scoreboard.fail($sformatf("bench: no READ for line %0d", filler_lines[i]));
          return;
        end
      end
    end
    aweigh_tb.fabric.latency_min = 4;
    aweigh_tb.fabric.latency_max = 12;
    request(waiters[0], RDX, index, 0);
    for (int i = 1; i < 3; i++) begin
      wait_answer(fillers[2 - i], filler_lines[2 - i]);
      cycles(30);
      request(waiters[i], RDX, index, 0);
    end
  endtask

  task automatic run_park_order();
    int arrival [$];
    int waiters [$];
    int fillers [2];
    int filler_lines [2];
    int owner;
    int x;
    fillers[0] = core_of(8, 2);
    fillers[1] = core_of(10, 2);
    wait_ready();

    // Waiters that arrive in entry order
    // All requests go on req0, whose order the slice keeps, and 30 cycles
    // apart, so each one reaches the tracker before the next.
    x = line(2, 40, 1);
    watch(x);
    owner = core_of(0, 1);
    arrival.delete();
    for (int i = 0; i < 4; i++) arrival.push_back(i == 0 ? owner : core_of(2 * i, 1));
    hold_miss(owner, x);
    for (int i = 1; i < 4; i++) begin
      cycles(30);
      request(arrival[i], RDX, x, 0);
    end
    cycles(40);
    aweigh_tb.fabric.hold_line = -1;
    wait_idle();
    check_grant_order(x, arrival, 1, 0);

    // Waiters whose entries fall as they arrive
    x = line(2, 41, 1);
    watch(x);
    arrival.delete();
    for (int i = 0; i < 4; i++) arrival.push_back(i == 0 ? owner : core_of(2 * i, 2));
    waiters.delete();
    for (int i = 1; i < 4; i++) waiters.push_back(arrival[i]);
    hold_miss(owner, x);
    for (int i = 0; i < 2; i++) filler_lines[i] = line(2, 42 + i, 1);
    reversed_waiters(x, waiters, fillers, filler_lines);
    cycles(40);
    aweigh_tb.fabric.hold_line = -1;
    wait_idle();
    check_grant_order(x, arrival, 1, 1);

    // Waiters parked for their bank, with entries falling as they arrive
    // The set is full and an eviction holds the bank's eviction entry, its
    // acks kept back, so three RDX for one absent line of that set wait for
    // the bank. The interface keeps requests for one line in order within
    // one request channel, and all three use req0.
    for (int i = 0; i < WAYS; i++) request(core_of(i, 3), RDS, line(2, 50, 10 + i));
    wait_idle();
    for (int i = 0; i < WAYS; i++) watch(line(2, 50, 10 + i));
    watch(line(2, 50, 40));
    x = line(2, 50, 41);
    watch(x);
    arrival.delete();
    for (int i = 1; i < 4; i++) arrival.push_back(core_of(2 * i, 3));
    aweigh_tb.cores.hold_acks = 1;
    request(core_of(0, 4), RDS, line(2, 50, 40), 0);
    cycles(40);
    for (int i = 0; i < 2; i++) filler_lines[i] = line(2, 44 + i, 1);
    reversed_waiters(x, arrival, fillers, filler_lines);
    cycles(40);
    aweigh_tb.cores.hold_acks = 0;
    wait_idle();
    check_grant_order(x, arrival, 0, 1);
    final_checks();
  endtask

  // WRITEBACK AT A FABRIC RESET AND A NEW OWNER
  task automatic wait_write(int writer, int count);
    int start;
    start = aweigh_tb.scoreboard.cycle;
    while (aweigh_tb.fabric.writes < count) begin
      cycles(1);
      if (aweigh_tb.scoreboard.cycle - start > 500) begin
        aweigh_tb.scoreboard.fail($sformatf("bench: no WRITE for the WB of core %0d", writer));
        return;
      end
    end
  endtask

  // The writer owns the line with a version of its own and sends WB. Its
  // fabric WRITE is taken and held until a fabric reset catches it.
  task automatic writeback_meets_reset(int writer, int index);
    aweigh_tb.fabric.hold_line = index;
    request(writer, WB, index);
    wait_write(writer, aweigh_tb.fabric.writes + 1);
    cycles(20);
    @(negedge aweigh_tb.fabric_clk);
    #(0.2);
    $display("%0d fabric reset, memory holds %h for line %0d", aweigh_tb.scoreboard.cycle,
             aweigh_tb.fabric.mem_version[index], index);
    aweigh_tb.fabric_rst_n = 0;
    repeat (8) @(negedge aweigh_tb.fabric_clk);
    aweigh_tb.fabric.hold_line = -1;
    #(0.3);
    aweigh_tb.fabric_rst_n = 1;
  endtask

  // The slice sends the caught WRITE again and answers the writer WB_ACK once
  // memory holds its version. The WB_ACK came about 40 cycles after the end
  // of the reset, so 300 cycles is a generous bound.
  task automatic wait_acknowledged(int writer, int index, int unsigned written, int errors, int released);
    while (aweigh_tb.cores.writeback[writer * LINES + index]) begin
      if (aweigh_tb.scoreboard.errors != errors) begin
        aweigh_tb.scoreboard.fail($sformatf("ERR for the WB of core %0d caught by the fabric reset", writer));
        return;
      end
      if (aweigh_tb.scoreboard.cycle - released > 300) begin
        aweigh_tb.scoreboard.fail($sformatf("no WB_ACK for core %0d within 300 cycles of the fabric reset", writer));
        return;
      end
      cycles(1);
    end
    $display("%0d WB_ACK to core %0d, %0d cycles after the fabric reset, memory holds %h", aweigh_tb.scoreboard.cycle,
             writer, aweigh_tb.scoreboard.cycle - released, aweigh_tb.fabric.mem_version[index]);
    if (aweigh_tb.fabric.mem_version[index] != written)
      aweigh_tb.scoreboard.fail($sformatf("memory holds %h for line %0d after the WB_ACK to core %0d, which wrote %h",
                                          aweigh_tb.fabric.mem_version[index], index, writer, written));
  endtask

  task automatic run_wb_err_owner();
    int writer;
    int taker;
    int reader;
    int x;
    int errors;
    int resent;
    int released;
    int unsigned written;
    int slot;
    int writes;
    int retries;
    int start;
    int first;
    int write_entry;
    int recall_entry;
    aweigh_tb.cores.write_percent = 100;
    aweigh_tb.cores.retry_delay_min = 400;
    aweigh_tb.cores.retry_delay_max = 400;
    // A stale grant fails the run at once, which then goes on to show where
    // the two versions end.
    fail_grace = 3000;
    writer = core_of(3, 6);
    taker = core_of(5, 6);
    reader = core_of(9, 6);
    wait_ready();
    resent = aweigh_tb.cores.writebacks_resent;

    // The new owner asks after the WB_ACK
    x = line(1, 60, 1);
    watch(x);
    request(writer, RDX, x);
    wait_idle();
    written = aweigh_tb.cores.version[writer * LINES + x];
    $display("core %0d owns line %0d with version %h, memory holds %h", writer, x, written,
             aweigh_tb.fabric.mem_version[x]);
    errors = aweigh_tb.scoreboard.errors;
    writeback_meets_reset(writer, x);
    released = aweigh_tb.scoreboard.cycle;
    wait_acknowledged(writer, x, written, errors, released);
    request(taker, RDX, x);
    wait_idle();
    check_register(int'(CFG_TRACKER), int'(REG_TRK_STATUS), 32'h1, 32'hf);
    write_register(int'(CFG_TRACKER), int'(REG_TRK_STATUS), 32'h1, 32'h0, 32'hf);

    // The new owner asks while the WRITE is sent again
    // Sent in the first cycle after the reset, the RDX misses and must wait
    // behind the writeback until memory holds the writer's version.
    x = line(1, 61, 1);
    watch(x);
    request(writer, RDX, x);
    wait_idle();
    written = aweigh_tb.cores.version[writer * LINES + x];
    $display("core %0d owns line %0d with version %h, memory holds %h", writer, x, written,
             aweigh_tb.fabric.mem_version[x]);
    errors = aweigh_tb.scoreboard.errors;
    writeback_meets_reset(writer, x);
    released = aweigh_tb.scoreboard.cycle;
    if (!aweigh_tb.cores.writeback[writer * LINES + x] || aweigh_tb.fabric.mem_version[x] == written)
      aweigh_tb.scoreboard.fail($sformatf("bench: the WRITE of core %0d completed before the RDX of core %0d was sent",
                                          writer, taker));
    request(taker, RDX, x);
    fork
      wait_answer(taker, x);
      wait_acknowledged(writer, x, written, errors, released);
    join

    // A reader shows which core the directory lists
    request(reader, RDS, x);
    wait_idle();
    $display("line %0d ends with memory at %h, after version %h of core %0d and %h of core %0d", x,
             aweigh_tb.fabric.mem_version[x], written, writer, aweigh_tb.cores.version[taker * LINES + x], taker);
    if (aweigh_tb.fabric.mem_version[x] != aweigh_tb.cores.version[taker * LINES + x])
      aweigh_tb.scoreboard.fail($sformatf("line %0d ends with memory at %h, not at version %h of its last owner, core %0d",
                                          x, aweigh_tb.fabric.mem_version[x], aweigh_tb.cores.version[taker * LINES + x],
                                          taker));
    if (aweigh_tb.cores.writebacks_resent != resent)
      aweigh_tb.scoreboard.fail($sformatf("core %0d sent its WB again", writer));
    check_register(int'(CFG_TRACKER), int'(REG_TRK_STATUS), 32'h1, 32'hf);
    write_register(int'(CFG_TRACKER), int'(REG_TRK_STATUS), 32'h1, 32'h0, 32'hf);

    // A WB sent again after ERR meets the recall of its writer
    // The writer's WRITE is answered with an error, so the writer stays the
    // listed owner and the taker's RDX recalls it. The writer acks with the
    // writeback flag set and sends its WB again 400 cycles after the ERR,
    // when bank 2's pool is full. That WB must be matched to the recall, with
    // no RETRY, and its WRITE must be sent in the recall's entry.
    aweigh_tb.cores.write_percent = 0;
    aweigh_tb.scoreboard.error_allowed = 1;
    x = line(2, 70, 1);
    watch(x);
    slot = writer * LINES + x;
    request(writer, RDX, x);
    wait_idle();
    errors = aweigh_tb.scoreboard.errors;
    resent = aweigh_tb.cores.writebacks_resent;
    aweigh_tb.fabric.write_error_line = x;
    request(writer, WB, x);
    start = aweigh_tb.scoreboard.cycle;
    while (aweigh_tb.scoreboard.errors == errors) begin
      if (aweigh_tb.scoreboard.cycle - start > 500) begin
        aweigh_tb.scoreboard.fail($sformatf("no ERR for the WB of core %0d whose WRITE failed", writer));
        return;
      end
      cycles(1);
    end
    first = event_line.size();
    aweigh_tb.fabric.hold_all = 1;
    request(taker, RDX, x);
    cycles(30);
    retries = aweigh_tb.scoreboard.retries;
    for (int k = 0; k < POOL_PER_BANK; k++) request(core_of(k, 10), RDS, line(2, 71 + k, 1));
    start = aweigh_tb.scoreboard.cycle;
    while (aweigh_tb.scoreboard.retries == retries && aweigh_tb.scoreboard.cycle - start < 200) cycles(1);
    if (aweigh_tb.scoreboard.retries == retries || !aweigh_tb.cores.waiting[slot])
      aweigh_tb.scoreboard.fail($sformatf("bench: bank 2's pool was not full before core %0d sent its WB again", writer));
    start = aweigh_tb.scoreboard.cycle;
    while (aweigh_tb.cores.waiting[slot] || aweigh_tb.scoreboard.sent_cycle[slot] < 0) begin
      if (aweigh_tb.scoreboard.cycle - start > 600) begin
        aweigh_tb.scoreboard.fail($sformatf("bench: core %0d did not send its WB again", writer));
        return;
      end
      cycles(1);
    end
    cycles(60);
    aweigh_tb.fabric.hold_all = 0;
    wait_idle();

    write_entry = -1;
    recall_entry = -1;
    for (int i = first; i < event_line.size() && write_entry < 0; i++) begin
      if (event_line[i] != x) continue;
      if (event_kind[i] == EVENT_INV + int'(INV_RECALL_I) && recall_entry < 0) recall_entry = event_txn[i];
      if (event_kind[i] == EVENT_WRITE) write_entry = event_txn[i];
    end
    $display("line %0d: recall of core %0d in entry %0d, WRITE sent again in entry %0d", x, writer, recall_entry,
             write_entry);
    if (recall_entry < 0)
      aweigh_tb.scoreboard.fail($sformatf("the RDX of core %0d did not recall core %0d after its ERR", taker, writer));
    else if (write_entry != recall_entry)
      aweigh_tb.scoreboard.fail($sformatf("the WB of core %0d was not matched to its recall in entry %0d", writer,
                                          recall_entry));
    if (aweigh_tb.cores.writebacks_resent != resent + 1)
      aweigh_tb.scoreboard.fail($sformatf("core %0d sent its WB %0d times after one ERR", writer,
                                          aweigh_tb.cores.writebacks_resent - resent));
    if (aweigh_tb.cores.state[taker * LINES + x] != aweigh_tb.cores.MODIFIED)
      aweigh_tb.scoreboard.fail($sformatf("core %0d was not granted line %0d", taker, x));
    check_register(int'(CFG_TRACKER), int'(REG_TRK_STATUS), 32'h1, 32'hf);
    write_register(int'(CFG_TRACKER), int'(REG_TRK_STATUS), 32'h1, 32'h0, 32'hf);
    final_checks();
  endtask

  // OPEN PROTOCOL CASES
  // Each run below builds one open case of the design review (rows L1 to L10)
  // and checks the outcome that the case's fix asks for. Where the interface
  // itself allows the fault, the run says so and checks that outcome all the
  // same.
  task automatic wait_writeback_error(string writer, int resent, int limit = 1000);
    int start;
    start = aweigh_tb.scoreboard.cycle;
    while (aweigh_tb.cores.writebacks_resent == resent) begin
      if (aweigh_tb.scoreboard.cycle - start > limit) begin
        aweigh_tb.scoreboard.fail($sformatf("bench: no ERR for the WB of %s within %0d cycles", writer, limit));
        return;
      end
      cycles(1);
    end
  endtask

  task automatic clear_fabric_error();
    check_register(int'(CFG_TRACKER), int'(REG_TRK_STATUS), 32'h1, 32'hf);
    write_register(int'(CFG_TRACKER), int'(REG_TRK_STATUS), 32'h1, 32'h0, 32'hf);
  endtask

  // L1: WRITE ANSWERED WITH AN ERROR
  // The writer owns the line with a version that memory lacks and its WRITE
  // is answered with the error bit, so the writer gets ERR, still owns the
  // line and sends the WB again 400 cycles later. Another core's RDX must not
  // be granted before memory holds the writer's version: first a miss that
  // waits behind the WB, then an RDX sent in the cycle of the ERR. The
  // interface unlists such a writer, so the fault is in its text too.
  task automatic run_l1_write_error_owner();
    int writer;
    int taker;
    int reader;
    int x;
    int resent;
    int writes;
    int unsigned written;
    aweigh_tb.cores.write_percent = 100;
    aweigh_tb.cores.retry_delay_min = 400;
    aweigh_tb.cores.retry_delay_max = 400;
    aweigh_tb.scoreboard.error_allowed = 1;
    // The first stale grant fails the run, which goes on to show the second case.
    fail_grace = 4000;
    writer = core_of(3, 6);
    taker = core_of(5, 6);
    reader = core_of(9, 6);
    wait_ready();

    for (int step = 0; step < 2; step++) begin
      x = line(1, 64 + step, 1);
      watch(x);
      request(writer, RDX, x);
      wait_idle();
      written = aweigh_tb.cores.version[writer * LINES + x];
      $display("core %0d owns line %0d with version %h, memory holds %h", writer, x, written,
               aweigh_tb.fabric.mem_version[x]);
      resent = aweigh_tb.cores.writebacks_resent;
      writes = aweigh_tb.fabric.writes;
      aweigh_tb.fabric.write_error_line = x;
      if (step == 0) begin
        aweigh_tb.fabric.hold_line = x;
        request(writer, WB, x);
        wait_write(writer, writes + 1);
        request(taker, RDX, x);
        cycles(40);
        aweigh_tb.fabric.hold_line = -1;
        wait_writeback_error($sformatf("core %0d", writer), resent);
      end else begin
        request(writer, WB, x);
        wait_writeback_error($sformatf("core %0d", writer), resent);
        request(taker, RDX, x);
      end
      wait_answer(taker, x);
      wait_idle();
      request(reader, RDS, x);
      wait_idle();
      $display("line %0d ends with memory at %h, after version %h of core %0d and %h of core %0d", x,
               aweigh_tb.fabric.mem_version[x], written, writer, aweigh_tb.cores.version[taker * LINES + x], taker);
      if (aweigh_tb.fabric.mem_version[x] != aweigh_tb.cores.version[taker * LINES + x])
        aweigh_tb.scoreboard.fail($sformatf("line %0d ends with memory at %h, not at version %h of its last owner, core %0d",
                                            x, aweigh_tb.fabric.mem_version[x], aweigh_tb.cores.version[taker * LINES + x],
                                            taker));
      if (aweigh_tb.cores.writebacks_resent != resent + 1)
        aweigh_tb.scoreboard.fail($sformatf("core %0d sent its WB %0d times after one error response", writer,
                                            aweigh_tb.cores.writebacks_resent - resent));
      clear_fabric_error();
    end
    final_checks();
  endtask

  // L2: EVICTION WHOSE MATCHED WRITE IS ANSWERED WITH AN ERROR
  // Every way of a set is owned with a version that memory lacks, so a miss
  // into it recalls the victim's owner, whose WB is matched to the eviction.
  // That WRITE is answered with the error bit. The owner gets ERR, still
  // owns the victim line and sends its WB again 400 cycles later. A read of
  // the victim line sent in the cycle of the ERR must get the owner's
  // version, and the miss that waited for the eviction must be granted. The
  // interface names no outcome for such an eviction.
  task automatic run_l2_evict_write_error();
    int owned [WAYS];
    int recalls [WAYS];
    int requester;
    int asker;
    int owner;
    int victim;
    int x;
    int resent;
    int errors;
    int unsigned written;
    aweigh_tb.cores.write_percent = 100;
    aweigh_tb.cores.retry_delay_min = 400;
    aweigh_tb.cores.retry_delay_max = 400;
    aweigh_tb.scoreboard.error_allowed = 1;
    fail_grace = 3000;
    requester = core_of(0, 8);
    asker = core_of(15, 8);
    wait_ready();

    for (int i = 0; i < WAYS; i++) begin
      owned[i] = line(3, 30, 860 + i);
      request(core_of(i, 7), RDX, owned[i]);
    end
    wait_idle();
    for (int i = 0; i < WAYS; i++) recalls[i] = aweigh_tb.cores.inv_flits[owned[i]];
    x = line(3, 30, 900);
    watch(x);
    resent = aweigh_tb.cores.writebacks_resent;
    errors = aweigh_tb.scoreboard.errors;
    aweigh_tb.fabric.write_error_next = 1;
    request(requester, RDS, x);
    wait_writeback_error("the victim's owner", resent);
    victim = -1;
    for (int i = 0; i < WAYS; i++)
      if (aweigh_tb.cores.inv_flits[owned[i]] != recalls[i]) victim = victim < 0 ? i : WAYS;
    if (victim < 0 || victim == WAYS) begin
      aweigh_tb.scoreboard.fail("bench: the miss into the full set did not recall exactly one owner");
      return;
    end
    owner = core_of(victim, 7);
    written = aweigh_tb.cores.writeback_version[owner * LINES + owned[victim]];
    $display("%0d core %0d of victim line %0d answered ERR, its WB holds %h, memory %h", aweigh_tb.scoreboard.cycle,
             owner, owned[victim], written, aweigh_tb.fabric.mem_version[owned[victim]]);
    watch(owned[victim]);
    request(asker, RDS, owned[victim]);
    wait_idle();

    // The requester of the eviction may be answered ERR, and then sends
    // its RDS again as the core rules ask.
    if (aweigh_tb.cores.state[requester * LINES + x] != aweigh_tb.cores.SHARED) begin
      $display("core %0d was not granted line %0d by the eviction (%0d ERR in all), and sends its RDS again",
               requester, x, aweigh_tb.scoreboard.errors - errors);
      request(requester, RDS, x);
      wait_idle();
      if (aweigh_tb.cores.state[requester * LINES + x] != aweigh_tb.cores.SHARED)
        aweigh_tb.scoreboard.fail($sformatf("core %0d was not granted line %0d after the eviction ended in error",
                                            requester, x));
    end
    if (aweigh_tb.cores.writeback[owner * LINES + owned[victim]] ||
        aweigh_tb.fabric.mem_version[owned[victim]] != written)
      aweigh_tb.scoreboard.fail($sformatf("victim line %0d ends with memory at %h, not at version %h of core %0d",
                                          owned[victim], aweigh_tb.fabric.mem_version[owned[victim]], written, owner));
    clear_fabric_error();
    final_checks();
  endtask

  // L3: A FABRIC RESET INSIDE A CORE RESET
  // The bench's cores stand for other tiles and keep their caches through the
  // slice's resets. The interface counts the two overlapping resets as a
  // reset of both domains, which it assumes resets the cores, and sends no
  // FLUSH. The run asks for the safe outcome that the review proposes, a
  // FLUSH after every core reset: another core's RDX of a line that a core
  // still owns must not be granted before the owner has written it back,
  // and all 16 FLUSH flits must come.
  task automatic run_l3_overlapping_resets();
    int owner;
    int taker;
    int writer;
    int x;
    int y;
    int start;
    aweigh_tb.cores.write_percent = 100;
    fail_grace = 3000;
    owner = core_of(2, 5);
    taker = core_of(6, 5);
    writer = core_of(9, 5);
    wait_ready();
    x = line(0, 33, 1);
    y = line(2, 33, 1);
    watch(x);
    watch(y);
    request(owner, RDX, x);
    for (int segment = 0; segment < 3; segment++) request(core_of(segment, 12), RDS, y);
    wait_idle();
    $display("core %0d owns line %0d with version %h, memory holds %h", owner, x,
             aweigh_tb.cores.version[owner * LINES + x], aweigh_tb.fabric.mem_version[x]);

    // Core reset with a fabric reset inside it
    @(negedge aweigh_tb.core_clk);
    #(0.3);
    $display("%0d core reset", aweigh_tb.scoreboard.cycle);
    aweigh_tb.core_rst_n = 0;
    aweigh_tb.cores.flush_expected = 1;
    aweigh_tb.router.grant_delay = 3;
    cycles(3);
    @(negedge aweigh_tb.fabric_clk);
    #(0.2);
    aweigh_tb.fabric_rst_n = 0;
    repeat (6) @(negedge aweigh_tb.fabric_clk);
    #(0.3);
    aweigh_tb.fabric_rst_n = 1;
    cycles(4);
    #(0.3);
    aweigh_tb.core_rst_n = 1;
    $display("%0d end of the core reset", aweigh_tb.scoreboard.cycle);

    // The owned line first, as soon as the slice grants credits, so that the
    // first failure is the same whatever the channels and latencies drawn
    start = aweigh_tb.scoreboard.cycle;
    request(taker, RDX, x);
    wait_answer(taker, x, aweigh_tb.cores.QUIET + 2000);
    request(writer, RDX, y);
    while (aweigh_tb.cores.flush_acks_sent < CORES && aweigh_tb.scoreboard.cycle - start < aweigh_tb.cores.QUIET + 2000)
      cycles(1);
    $display("%0d FLUSH flits and %0d flush acks by %0d cycles after the reset", aweigh_tb.cores.flush_flits,
             aweigh_tb.cores.flush_acks_sent, aweigh_tb.scoreboard.cycle - start);
    if (aweigh_tb.cores.flush_flits != SEGMENTS || aweigh_tb.cores.flush_acks_sent < CORES)
      aweigh_tb.scoreboard.fail($sformatf("%0d FLUSH flits after a core reset that a fabric reset overlapped, while core %0d owns line %0d",
                                          aweigh_tb.cores.flush_flits, owner, x));
    aweigh_tb.cores.flush_expected = 0;
    wait_idle();
    if (aweigh_tb.cores.state[taker * LINES + x] != aweigh_tb.cores.MODIFIED ||
        aweigh_tb.cores.state[writer * LINES + y] != aweigh_tb.cores.MODIFIED)
      aweigh_tb.scoreboard.fail("the two RDX after the reset were not granted");
    final_checks();
  endtask

  // L4: A CORE RESET ALONE WHILE A WRITE IS OPEN
  // The cores keep the interface's rules: a WB lost in the slice is sent
  // again when the FLUSH arrives, and a core acks FLUSH only once its WBs are
  // answered. The plusarg +keep_waiting gives the rule before the fix, under
  // which the WB is never sent again and the flush hangs. The
  // writer owns a line with a version that memory lacks and sends WB. With
  // caught set, a fabric reset catches its WRITE, which then waits in the
  // slice to be sent again while the memory side takes nothing; otherwise
  // the memory side takes the WRITE and keeps it. A core reset alone comes in
  // that window. The flush must then end and the writer's WB be answered,
  // with memory holding its version.
  task automatic core_reset_with_writeback_open(bit caught);
    int writer;
    int x;
    int start;
    int writes;
    int late;
    int old_responses;
    int unsigned written;
    aweigh_tb.cores.write_percent = 100;
    aweigh_tb.cores.writeback_rule = $test$plusargs("keep_waiting") ? aweigh_tb.cores.KEEP_WAITING :
                                                                     aweigh_tb.cores.RESEND_ON_FLUSH;
    writer = core_of(3, 6);
    wait_ready();
    x = line(1, 70, 1);
    watch(x);
    request(writer, RDX, x);
    request(core_of(8, 6), RDX, line(2, 70, 1));
    request(core_of(8, 7), RDS, line(3, 70, 1));
    wait_idle();
    written = aweigh_tb.cores.version[writer * LINES + x];
    $display("core %0d owns line %0d with version %h, memory holds %h", writer, x, written,
             aweigh_tb.fabric.mem_version[x]);
    writes = aweigh_tb.fabric.writes;
    aweigh_tb.fabric.hold_line = x;
    request(writer, WB, x);
    wait_write(writer, writes + 1);
    cycles(20);

    if (caught) begin
      @(negedge aweigh_tb.fabric_clk);
      #(0.2);
      $display("%0d fabric reset", aweigh_tb.scoreboard.cycle);
      aweigh_tb.fabric_rst_n = 0;
      repeat (8) @(negedge aweigh_tb.fabric_clk);
      aweigh_tb.fabric.ready_percent = 0;
      #(0.3);
      aweigh_tb.fabric_rst_n = 1;
      start = aweigh_tb.scoreboard.cycle;
      while (!aweigh_tb.mem_req_valid) begin
        if (aweigh_tb.scoreboard.cycle - start > 300) begin
          aweigh_tb.scoreboard.fail("bench: the caught WRITE was not offered again after the fabric reset");
          return;
        end
        cycles(1);
      end
      $display("%0d the slice offers the caught WRITE again, data %h", aweigh_tb.scoreboard.cycle,
               aweigh_tb.mem_req_data[MQ_DATA_LSB +: DATA_W]);
      cycles(20);
    end

    // A core reset alone
    @(negedge aweigh_tb.core_clk);
    #(0.3);
    $display("%0d core reset, memory holds %h", aweigh_tb.scoreboard.cycle, aweigh_tb.fabric.mem_version[x]);
    aweigh_tb.core_rst_n = 0;
    aweigh_tb.refmodel.epoch = !aweigh_tb.refmodel.epoch;
    aweigh_tb.cores.flush_expected = 1;
    aweigh_tb.scoreboard.flush_phase = 1;
    aweigh_tb.router.grant_delay = 3;
    cycles(6);
    aweigh_tb.fabric.ready_percent = 100;
    aweigh_tb.fabric.hold_line = -1;
    #(0.3);
    aweigh_tb.core_rst_n = 1;

    start = aweigh_tb.scoreboard.cycle;
    while (aweigh_tb.cores.flush_acks_sent < CORES) begin
      if (aweigh_tb.scoreboard.cycle - start > 3000) begin
        aweigh_tb.scoreboard.fail($sformatf("the flush has not ended 3000 cycles after the core reset: %0d FLUSH flits, %0d of 256 acks, core %0d waits for the answer to its WB of line %0d (memory holds %h, the WB wrote %h)",
                                            aweigh_tb.cores.flush_flits, aweigh_tb.cores.flush_acks_sent, writer, x,
                                            aweigh_tb.fabric.mem_version[x], written));
        return;
      end
      cycles(1);
    end
    $display("%0d the flush ends, %0d cycles after the core reset", aweigh_tb.scoreboard.cycle,
             aweigh_tb.scoreboard.cycle - start);
    aweigh_tb.cores.flush_expected = 0;
    wait_idle();
    if (aweigh_tb.fabric.mem_version[x] != written)
      aweigh_tb.scoreboard.fail($sformatf("memory holds %h for line %0d after the flush, core %0d wrote %h",
                                          aweigh_tb.fabric.mem_version[x], x, writer, written));
    late = aweigh_tb.cores.late_acks;
    old_responses = aweigh_tb.fabric.old_epoch_taken;
    check_register(int'(CFG_TRACKER), int'(REG_TRK_STATUS), 32'(aweigh_tb.refmodel.epoch) << 3, 32'hf);
    final_checks((old_responses > 255 ? 255 : old_responses) << 16 | (late > 255 ? 255 : late), 32'h00ff_ffff);
  endtask

  // L9: A NEW REQUEST AHEAD OF A WOKEN WAITER
  // Set s of bank 2 is full and a miss into it holds the bank's eviction
  // entry, its acks kept back, so core A's RDX of another absent line of
  // the set waits for the bank. The acks are then let go, and core B's RDX
  // of the same line follows A's on req0 a given number of cycles later.
  // The interface keeps the order of two requests for one line on one
  // request channel, so A must be granted first.
  function automatic int first_owner(int index);
    for (int i = 0; i < event_line.size(); i++)
      if (event_line[i] == index && event_kind[i] == int'(RSP_GNT_X)) return event_core[i];
    return -1;
  endfunction

  task automatic check_first_owner(int index, int a, int b, string when);
    int first;
    first = first_owner(index);
    if (first != a)
      aweigh_tb.scoreboard.fail($sformatf("core %0d was granted line %0d before core %0d, whose RDX came first on req0 (%s)",
                                          first, index, a, when));
  endtask

  task automatic new_request_behind_waiter(int set, int delay);
    int x;
    int a;
    int b;
    a = core_of(2, 4);
    b = core_of(4, 4);
    for (int i = 0; i < WAYS; i++) request(core_of(i, 3), RDS, line(2, set, 10 + i));
    wait_idle();
    x = line(2, set, 41);
    watch(x);
    aweigh_tb.cores.hold_acks = 1;
    request(core_of(0, 4), RDS, line(2, set, 40), 0);
    cycles(40);
    request(a, RDX, x, 0);
    cycles(40);
    if (aweigh_tb.scoreboard.pending_op(a, x) < 0)
      aweigh_tb.scoreboard.fail($sformatf("bench: the RDX of core %0d did not wait for its bank", a));
    aweigh_tb.cores.hold_acks = 0;
    cycles(delay);
    request(b, RDX, x, 0);
    wait_idle();
    check_first_owner(x, a, b, $sformatf("core %0d sent it %0d cycles after the eviction's acks", b, delay));
  endtask

  task automatic run_l9_new_request_overtakes();
    // The sweep goes on after the first failure to show every delay that fails.
    fail_grace = 20000;
    wait_ready();
    for (int delay = 0; delay <= 32; delay += 2) new_request_behind_waiter(60 + delay / 2, delay);
    final_checks();
  endtask

  // L9: A REPLAY THAT WAITS AGAIN
  // Cores A and B send RDX of one absent line of a full set on req0, A first,
  // while a miss holds the bank's eviction entry, so both wait for the bank.
  // A miss on another set of the bank then ends, which wakes both: A is
  // replayed first and waits again. The eviction's acks are let go a given
  // number of cycles after that miss's READ, so the eviction entry may come
  // free between the replays of A and B. A must still be granted first.
  task automatic replay_behind_waiter(int set, int delay);
    int x;
    int m;
    int a;
    int b;
    a = core_of(2, 4);
    b = core_of(4, 4);
    for (int i = 0; i < WAYS; i++) request(core_of(i, 3), RDS, line(2, set, 10 + i));
    wait_idle();
    x = line(2, set, 41);
    m = line(2, set + 40, 1);
    watch(x);
    aweigh_tb.cores.hold_acks = 1;
    request(core_of(0, 4), RDS, line(2, set, 40), 0);
    cycles(40);
    hold_miss(core_of(6, 4), m);
    request(a, RDX, x, 0);
    cycles(30);
    request(b, RDX, x, 0);
    cycles(30);
    if (aweigh_tb.scoreboard.pending_op(a, x) < 0 || aweigh_tb.scoreboard.pending_op(b, x) < 0)
      aweigh_tb.scoreboard.fail($sformatf("bench: the RDX of core %0d or %0d did not wait for its bank", a, b));
    aweigh_tb.fabric.hold_line = -1;
    cycles(delay);
    aweigh_tb.cores.hold_acks = 0;
    wait_idle();
    check_first_owner(x, a, b, $sformatf("the eviction's acks came %0d cycles after the other miss's READ", delay));
  endtask

  task automatic run_l9_replay_waits_again();
    fail_grace = 20000;
    aweigh_tb.fabric.latency_min = 4;
    aweigh_tb.fabric.latency_max = 4;
    wait_ready();
    for (int delay = 10; delay <= 30; delay++) replay_behind_waiter(delay, delay);
    final_checks();
  endtask

  function automatic bit granted(int core, int index);
    for (int i = 0; i < event_line.size(); i++)
      if (event_line[i] == index && event_core[i] == core &&
          (event_kind[i] == int'(RSP_GNT_S) || event_kind[i] == int'(RSP_GNT_X))) return 1;
    return 0;
  endfunction

  // L10: A SET WITH NO CANDIDATE WAY
  // With every way of bank 1 disabled, a miss into a set that holds three
  // lines finds no free way and no victim. The slice must answer it, RETRY
  // being the answer that the fix asks for, and the core must be granted
  // once the ways are enabled again. No other request runs in bank 1, so no
  // bank event replays a request that waits for the bank. The interface lets
  // such a request wait until a transaction of its bank ends.
  task automatic run_l10_no_candidate_way();
    int asker;
    int x;
    int start;
    int retries;
    // The run goes on after the first failure to show the write that
    // enables the ways again.
    fail_grace = 3000;
    asker = core_of(4, 0);
    wait_ready();
    for (int i = 0; i < 3; i++) request(core_of(i, 2), RDS, line(1, 12, 10 + i));
    wait_idle();
    write_register(1, int'(REG_WAY_DISABLE), 32'hffff, 32'hffff, 32'hffff);
    x = line(1, 12, 50);
    watch(x);
    retries = aweigh_tb.scoreboard.retries;
    request(asker, RDS, x);
    start = aweigh_tb.scoreboard.cycle;
    while (aweigh_tb.scoreboard.pending_op(asker, x) >= 0 && aweigh_tb.scoreboard.cycle - start < 1000) cycles(1);
    if (aweigh_tb.scoreboard.pending_op(asker, x) >= 0)
      aweigh_tb.scoreboard.fail($sformatf("no answer within 1000 cycles to the RDS of core %0d on line %0d, whose set has no way enabled",
                                          asker, x));

    // The hits of the three lines in disabled ways still go through
    for (int i = 0; i < 3; i++) begin
      aweigh_tb.cores.drop(core_of(i, 2), line(1, 12, 10 + i));
      request(core_of(i, 2), RDS, line(1, 12, 10 + i));
      wait_answer(core_of(i, 2), line(1, 12, 10 + i), 300);
    end

    write_register(1, int'(REG_WAY_DISABLE), 32'h0, 32'h0, 32'hffff);
    start = aweigh_tb.scoreboard.cycle;
    while (!granted(asker, x) && aweigh_tb.scoreboard.cycle - start < 1000) cycles(1);
    $display("%0d RETRY to core %0d while its set had no way enabled", aweigh_tb.scoreboard.retries - retries, asker);
    if (!granted(asker, x)) begin
      aweigh_tb.scoreboard.fail($sformatf("core %0d not granted line %0d within 1000 cycles of the ways being enabled again",
                                          asker, x));
      return;
    end
    final_checks();
  endtask

  // GROUPED GRANT INTO THE OWNER'S SEGMENT
  // A recall for RDS ends in a grouped grant: the requester gets an entry of
  // its own, and a reader that waited behind the recall in the owner's
  // segment is added to the owner's entry. The owner's entry takes each of
  // the 16 ways of set 5 of bank 0 in turn, and a write by a fourth core must
  // then invalidate exactly the owner, the requester and the added reader.
  task automatic run_grant_in_owner_segment();
    int owner;
    int reader;
    int joiner;
    int writer;
    int lines [WAYS];
    int first;
    int expected [$];
    int seen [$];
    owner = core_of(2, 3);
    reader = core_of(6, 3);
    joiner = core_of(2, 5);
    writer = core_of(9, 3);
    expected = '{owner, joiner, reader};
    expected.sort();
    wait_ready();
    for (int way = 0; way < WAYS; way++) begin
      lines[way] = line(0, 5, 100 + way);
      watch(lines[way]);
      request(owner, RDX, lines[way]);
      wait_idle();

      // The owner's line fills the set in way 15, so the writeback of the
      // first line frees way 0 for the requester's entry.
      if (way == WAYS - 1) begin
        request(writer, WB, lines[0]);
        wait_idle();
      end

      aweigh_tb.cores.hold_ack_line = lines[way];
      request(reader, RDS, lines[way]);
      cycles(40);
      request(joiner, RDS, lines[way]);
      cycles(40);
      aweigh_tb.cores.hold_ack_line = -1;
      wait_idle();
      foreach (expected[i])
        if (aweigh_tb.cores.state[expected[i] * LINES + lines[way]] != aweigh_tb.cores.SHARED)
          aweigh_tb.scoreboard.fail($sformatf("core %0d does not share line %0d after the grouped grant, owner's entry in way %0d",
                                              expected[i], lines[way], way));

      first = event_line.size();
      request(writer, RDX, lines[way]);
      wait_idle();
      seen.delete();
      for (int i = first; i < event_line.size(); i++)
        if (event_line[i] == lines[way] && event_kind[i] >= EVENT_INV) seen.push_back(event_core[i]);
      seen.sort();
      if (core_list(seen) != core_list(expected))
        aweigh_tb.scoreboard.fail($sformatf("the write of line %0d invalidated cores %s, the listed cores are %s (owner's entry in way %0d)",
                                            lines[way], core_list(seen), core_list(expected), way));
    end
    final_checks();
  endtask

  // DEFERRED READ BEHIND AN EVICTION
  // Set 6 of bank 0 is full, its last way holding a miss whose READ is kept
  // back, and a second reader of that line waits behind the miss. A miss of
  // another line of the set then evicts a victim whose ack is kept back. When
  // the READ returns, the second reader is replayed from the line's waiting
  // list and, with a request of its set waiting for an eviction, must wait
  // for the bank behind it: no grant before the eviction's ack is let go.
  // The second reader is in another segment than the first, so the READ's
  // final update cannot take it into a grouped grant, the set having no
  // free way for a new entry.
  function automatic int invalidations(int lines [$]);
    int total;
    total = 0;
    foreach (lines[i]) total += aweigh_tb.cores.inv_flits[lines[i]];
    return total;
  endfunction

  task automatic run_deferred_read_behind_eviction();
    int first;
    int second;
    int asker;
    int x;
    int y;
    int filled [$];
    int flits;
    int start;
    first = core_of(5, 7);
    second = core_of(6, 8);
    asker = core_of(9, 7);
    wait_ready();
    for (int i = 0; i < WAYS - 1; i++) begin
      filled.push_back(line(0, 6, 10 + i));
      request(core_of(i, 3), RDS, filled[i]);
    end
    wait_idle();
    y = line(0, 6, 40);
    x = line(0, 6, 41);
    watch(y);
    watch(x);

    aweigh_tb.fabric.hold_line = y;
    request(first, RDS, y);
    start = aweigh_tb.scoreboard.cycle;
    while (aweigh_tb.fabric.read_count[y] == 0) begin
      if (aweigh_tb.scoreboard.cycle - start > 500) begin
        aweigh_tb.scoreboard.fail($sformatf("bench: no READ for line %0d", y));
        return;
      end
      cycles(1);
    end
    request(second, RDS, y);
    cycles(40);

    flits = invalidations(filled);
    aweigh_tb.cores.hold_acks = 1;
    request(asker, RDS, x);
    start = aweigh_tb.scoreboard.cycle;
    while (invalidations(filled) == flits) begin
      if (aweigh_tb.scoreboard.cycle - start > 500) begin
        aweigh_tb.scoreboard.fail($sformatf("bench: the miss of line %0d into the full set evicted nothing", x));
        return;
      end
      cycles(1);
    end
    cycles(20);
    aweigh_tb.fabric.hold_line = -1;
    wait_answer(first, y);
    cycles(200);
    if (aweigh_tb.scoreboard.pending_op(second, y) < 0)
      aweigh_tb.scoreboard.fail($sformatf("core %0d was granted line %0d while a miss of its set waited for an eviction",
                                          second, y));
    aweigh_tb.cores.hold_acks = 0;
    wait_idle();
    if (aweigh_tb.cores.state[second * LINES + y] != aweigh_tb.cores.SHARED ||
        aweigh_tb.cores.state[asker * LINES + x] != aweigh_tb.cores.SHARED)
      aweigh_tb.scoreboard.fail($sformatf("core %0d on line %0d and core %0d on line %0d not granted after the eviction",
                                          second, y, asker, x));
    final_checks();
  endtask

  // CORE RESET ALONE
  // The epoch turns and a flush follows, as every core of the mesh sees it.
  task automatic core_reset_alone(int length);
    @(negedge aweigh_tb.core_clk);
    #(0.3);
    $display("%0d core reset for %0d cycles", aweigh_tb.scoreboard.cycle, length);
    aweigh_tb.core_rst_n = 0;
    aweigh_tb.refmodel.epoch = !aweigh_tb.refmodel.epoch;
    aweigh_tb.cores.flush_expected = 1;
    aweigh_tb.scoreboard.flush_phase = 1;
    aweigh_tb.router.grant_delay = 3;
    cycles(length);
    #(0.3);
    aweigh_tb.core_rst_n = 1;
  endtask

  task automatic wait_flush_end(int start, int limit);
    while (aweigh_tb.cores.flush_acks_sent < CORES) begin
      if (aweigh_tb.scoreboard.cycle - start > limit) begin
        aweigh_tb.scoreboard.fail($sformatf("the flush has not ended %0d cycles after the core reset: %0d FLUSH flits, %0d of 256 acks",
                                            limit, aweigh_tb.cores.flush_flits, aweigh_tb.cores.flush_acks_sent));
        return;
      end
      cycles(1);
    end
    $display("%0d the flush ends, %0d cycles after the core reset", aweigh_tb.scoreboard.cycle,
             aweigh_tb.scoreboard.cycle - start);
  endtask

  function automatic bit answered_since(int core, int index, int since);
    for (int i = 0; i < event_line.size(); i++)
      if (event_line[i] == index && event_core[i] == core && event_kind[i] < EVENT_READ && event_cycle[i] >= since)
        return 1;
    return 0;
  endfunction

  // RESPONSE PLACES UNDER A FLUSH
  // The router has one place on each response channel and frees it 0 to 5
  // cycles after a flit. Twenty lines, sixteen of them in bank 0 and four in
  // banks 1 to 3, are owned or shared, the four by cores of segments 12 to
  // 15, whose FLUSH comes last. From the end of a core reset 64 cores send
  // RDS, RDX, EVS and WB to all twenty, each RETRY sent again 5 to 30 cycles
  // later, while up to 32 requests wait in the router. From thirty cycles
  // after the last FLUSH flit until the flush ends, six cores that hold
  // nothing read a register of banks 1 to 3 and of targets 5 to 7, each
  // reading again once answered. Each read must be answered within
  // lane_bound cycles of reaching the slice, and the flush must end.
  //
  // The bound holds a lane to its share of the response places. A waiting
  // lane keeps the front of the lane order, so a read waits only for the
  // requests of its own bank queued ahead of it, and about 150 cycles were
  // seen. With the lanes in a fixed order the later banks and the hub waited
  // more than 3000 cycles.
  int lane_bound = 400;

  task automatic run_flush_under_full_places();
    int lines [$];
    int askers [6];
    int targets [6];
    int reset_end;
    int first_flush;
    int start;
    bit reading [6];
    int reads [6];
    int longest [6];
    cycle_limit = 100000;
    aweigh_tb.router.set_egress(0, 1, 0, 5);
    aweigh_tb.router.set_egress(1, 1, 0, 5);
    aweigh_tb.router.set_egress(2, 8, 0, 5);
    aweigh_tb.cores.write_percent = 100;
    aweigh_tb.cores.retry_delay_min = 5;
    aweigh_tb.cores.retry_delay_max = 30;
    wait_ready();

    // Lines and owners
    lines.push_back(line(3, 10, 1805));
    lines.push_back(line(2, 11, 1805));
    lines.push_back(line(1, 12, 1805));
    lines.push_back(line(3, 13, 1805));
    for (int i = 0; i < 16; i++) lines.push_back(line(0, 10 + i, 1805));
    for (int i = 0; i < lines.size(); i++)
      if (i % 10 < 7) request(core_of((i + 12) % SEGMENTS, 14), RDX, lines[i]);
    wait_idle();
    foreach (lines[i]) pool_lines.push_back(lines[i]);
    for (int segment = 0; segment < SEGMENTS; segment++)
      for (int k = 0; k < 4; k++) pool_cores.push_back(core_of(segment, k));
    pool_queue = 32;
    for (int i = 0; i < 6; i++) begin
      askers[i] = core_of(i, 15);
      targets[i] = i < 3 ? i + 1 : i + 2;
    end

    core_reset_alone(10);
    reset_end = aweigh_tb.scoreboard.cycle;
    start_traffic(100);
    while (aweigh_tb.cores.flush_flits == 0) begin
      if (aweigh_tb.scoreboard.cycle - reset_end > aweigh_tb.cores.QUIET + 2000) begin
        aweigh_tb.scoreboard.fail("no FLUSH flit after the core reset");
        return;
      end
      cycles(1);
    end
    first_flush = aweigh_tb.scoreboard.cycle;
    while (aweigh_tb.cores.flush_flits < SEGMENTS && aweigh_tb.scoreboard.cycle - first_flush < 500) cycles(1);
    cycles(30);

    // Register reads of every lane but bank 0 and the tracker
    // The cores sent again about a thousand requests that the slice dropped
    // before their FLUSH_OPEN, so each read passes them in the router to
    // reach the slice while the flush lasts.
    for (int i = 0; i < 6; i++) begin
      reading[i] = 0;
      reads[i] = 0;
      longest[i] = 0;
    end
    start = aweigh_tb.scoreboard.cycle;
    forever begin
      bit flush_over;
      bit open;
      flush_over = aweigh_tb.cores.flush_acks_sent >= CORES;
      open = 0;
      for (int i = 0; i < 6; i++) begin
        int sent;
        sent = aweigh_tb.scoreboard.config_sent[askers[i]];
        if (reading[i] && aweigh_tb.scoreboard.config_done[askers[i]]) begin
          reading[i] = 0;
          reads[i]++;
          if (aweigh_tb.scoreboard.cycle - sent > longest[i]) longest[i] = aweigh_tb.scoreboard.cycle - sent;
        end
        if (reading[i] && sent >= 0 && aweigh_tb.scoreboard.cycle - sent > lane_bound) begin
          aweigh_tb.scoreboard.fail($sformatf("no CFG_ACK within %0d cycles for target %0d, whose read reached the slice %0d cycles after the first FLUSH flit (%0d of 256 acks)",
                                              lane_bound, targets[i], sent - first_flush, aweigh_tb.cores.flush_acks_sent));
          return;
        end
        if (!reading[i] && !flush_over) begin
          aweigh_tb.cores.issue_config(askers[i], 0, targets[i], i < 3 ? int'(REG_BANK_STATUS) : 0, '0, '0, '0);
          aweigh_tb.router.move_ahead(askers[i]);
          reading[i] = 1;
        end
        open |= reading[i];
      end
      if (flush_over && !open) break;
      if (aweigh_tb.scoreboard.cycle - start > 20000) begin
        aweigh_tb.scoreboard.fail($sformatf("the flush has not ended 20000 cycles after the reads began: %0d of 256 acks",
                                            aweigh_tb.cores.flush_acks_sent));
        return;
      end
      cycles(1);
    end
    for (int i = 0; i < 6; i++)
      $display("target %0d: %0d reads during the flush, answered at most %0d cycles after reaching the slice",
               targets[i], reads[i], longest[i]);
    wait_flush_end(reset_end, first_flush - reset_end + 20000);
    cycles(1000);

    // The cores piled up about a thousand requests while the slice dropped
    // them, and sent them all again after their flush acks. So that they
    // drain in the final checks rather than in RETRYs, the router gets back
    // eight places on each response channel and RETRYs are sent again 200 to
    // 400 cycles later.
    for (int ch = 0; ch < 2; ch++) begin
      aweigh_tb.router.set_egress(ch, 8, 0, 0);
      aweigh_tb.router.credit_owed[ch] += 7;
    end
    aweigh_tb.cores.retry_delay_min = 200;
    aweigh_tb.cores.retry_delay_max = 400;
    // The interface gives RETRY no bound, and the drain is not what the case
    // checks: about 23,000 cycles were seen while a deferred head holds its
    // bank's list.
    traffic_on = 0;
    wait_idle(60000);
    final_checks();
    cycle_limit = 40000;
  endtask

  // FLUSH WB OF A WRITE THAT A NEWER OWNER FOLLOWED
  // The old owner (rsp0, flushed late) owns the line with its own version.
  // The router's only rsp0 place is taken and kept. The new owner (rsp1,
  // flushed early) sends RDX, which recalls the old owner, whose WB is
  // written. A core reset comes while the old owner's WB_ACK is still in
  // the slice, so the old owner sends its WB again on FLUSH. Memory must
  // never go back to an older version, and must end with the newest one.
  task automatic run_flush_wb_after_newer_owner();
    int old_owner;
    int new_owner;
    int reader;
    int x;
    int hit_line;
    int start;
    int unsigned written;
    old_owner = core_of(14, 2);
    new_owner = core_of(1, 2);
    reader = core_of(5, 2);
    aweigh_tb.cores.write_percent = 100;
    aweigh_tb.router.set_egress(0, 1, 0, 0);
    wait_ready();
    x = line(1, 90, 1802);
    hit_line = line(1, 91, 1802);
    watch(x);
    request(old_owner, RDX, x);
    wait_idle();
    written = aweigh_tb.cores.version[old_owner * LINES + x];
    $display("core %0d owns line %0d with version %h, memory holds %h", old_owner, x, written,
             aweigh_tb.fabric.mem_version[x]);

    drain_credits(0, hit_line);
    request(new_owner, RDX, x);
    start = aweigh_tb.scoreboard.cycle;
    while (aweigh_tb.fabric.mem_version[x] != written) begin
      if (aweigh_tb.scoreboard.cycle - start > 1000) begin
        aweigh_tb.scoreboard.fail($sformatf("bench: the WB of core %0d was not written", old_owner));
        return;
      end
      cycles(1);
    end
    cycles(40);
    if (!aweigh_tb.cores.writeback[old_owner * LINES + x]) begin
      aweigh_tb.scoreboard.fail($sformatf("bench: the WB_ACK to core %0d left before the core reset", old_owner));
      return;
    end
    $display("%0d memory holds %h, core %0d in state %0d with version %h", aweigh_tb.scoreboard.cycle,
             aweigh_tb.fabric.mem_version[x], new_owner, aweigh_tb.cores.state[new_owner * LINES + x],
             aweigh_tb.cores.version[new_owner * LINES + x]);

    aweigh_tb.router.hold_credit[0] = 0;
    core_reset_alone(6);
    wait_flush_end(aweigh_tb.scoreboard.cycle, aweigh_tb.cores.QUIET + 3000);
    wait_idle();
    request(reader, RDS, x);
    wait_idle();
    $display("line %0d ends with memory at %h, the newest version written is %h", x, aweigh_tb.fabric.mem_version[x],
             aweigh_tb.refmodel.last_written[x]);
    if (aweigh_tb.fabric.mem_version[x] != aweigh_tb.refmodel.last_written[x])
      aweigh_tb.scoreboard.fail($sformatf("line %0d ends with memory at %h, the newest version written is %h",
                                          x, aweigh_tb.fabric.mem_version[x], aweigh_tb.refmodel.last_written[x]));
    final_checks();
  endtask

  // READ HELD AT A CORE RESET
  // The router's only rsp0 place is taken and kept. Core C's RDS of an
  // absent line gets its READ and the READ's response, so its GNT_S waits in
  // the slice, when a core reset comes. C must be answered after the flush,
  // and granted in the end.
  task automatic run_read_held_at_core_reset();
    int reader;
    int x;
    int hit_line;
    int reset_end;
    int start;
    reader = core_of(2, 4);
    aweigh_tb.router.set_egress(0, 1, 0, 0);
    wait_ready();
    x = line(2, 80, 1801);
    hit_line = line(2, 81, 1801);
    watch(x);
    drain_credits(0, hit_line);
    request(reader, RDS, x);
    start = aweigh_tb.scoreboard.cycle;
    while (aweigh_tb.fabric.read_delivered[x] == 0) begin
      if (aweigh_tb.scoreboard.cycle - start > 500) begin
        aweigh_tb.scoreboard.fail($sformatf("bench: no READ response for line %0d", x));
        return;
      end
      cycles(1);
    end
    cycles(20);
    if (aweigh_tb.scoreboard.pending_op(reader, x) < 0) begin
      aweigh_tb.scoreboard.fail($sformatf("bench: the GNT_S of core %0d left before the core reset", reader));
      return;
    end

    aweigh_tb.router.hold_credit[0] = 0;
    core_reset_alone(6);
    reset_end = aweigh_tb.scoreboard.cycle;
    wait_flush_end(reset_end, aweigh_tb.cores.QUIET + 3000);
    start = aweigh_tb.scoreboard.cycle;
    while (!answered_since(reader, x, reset_end) && aweigh_tb.scoreboard.cycle - start < 5000) cycles(1);
    if (!answered_since(reader, x, reset_end)) begin
      aweigh_tb.scoreboard.fail($sformatf("no answer to core %0d on line %0d within 5000 cycles after the flush, whose GNT_S the slice held at the core reset",
                                          reader, x));
      return;
    end
    wait_idle();
    if (aweigh_tb.cores.state[reader * LINES + x] != aweigh_tb.cores.SHARED)
      aweigh_tb.scoreboard.fail($sformatf("core %0d not granted line %0d after the core reset", reader, x));
    final_checks();
  endtask

  // WAITER AHEAD OF A NEW RDX
  // Core S alone shares the line and holds its ack of the INV that core A's
  // RDX sends. Core Y1's RDX waits behind the busy line, S acks 20 cycles
  // later, and core Y2's RDX follows on req0 a given number of cycles after
  // that ack reached the slice. The line must go to A, Y1 and Y2 in turn.
  task automatic waiter_ahead_of_new_rdx(int set, int delay, output bit wrong);
    int sharer;
    int taker;
    int first;
    int second;
    int x;
    int flits;
    int start;
    int expected [$];
    int seen [$];
    sharer = core_of(1, 9);
    taker = core_of(3, 9);
    first = core_of(4, 9);
    second = core_of(6, 9);
    expected = '{taker, first, second};
    x = line(1, set, 1803);
    watch(x);
    request(sharer, RDS, x);
    wait_idle();
    flits = aweigh_tb.cores.inv_flits[x];
    aweigh_tb.cores.hold_ack_line = x;
    request(taker, RDX, x, 1);
    start = aweigh_tb.scoreboard.cycle;
    while (aweigh_tb.cores.inv_flits[x] == flits) begin
      if (aweigh_tb.scoreboard.cycle - start > 500) begin
        aweigh_tb.scoreboard.fail($sformatf("bench: no INV for the RDX of core %0d", taker));
        return;
      end
      cycles(1);
    end
    request(first, RDX, x, 0);
    cycles(20);
    aweigh_tb.cores.hold_ack_line = -1;
    while (aweigh_tb.cores.owed_total[x] != 0) cycles(1);
    cycles(delay);
    request(second, RDX, x, 0);
    wait_idle();
    for (int i = 0; i < event_line.size(); i++)
      if (event_line[i] == x && event_kind[i] == int'(RSP_GNT_X)) seen.push_back(event_core[i]);
    wrong = core_list(seen) != core_list(expected);
    if (wrong)
      aweigh_tb.scoreboard.fail($sformatf("line %0d granted to cores %s, expected %s: core %0d waited behind the busy line and core %0d sent RDX on req0 %0d cycles after the INV ack",
                                          x, core_list(seen), core_list(expected), first, second, delay));
  endtask

  task automatic run_waiter_before_new_rdx();
    int delays [$];
    int failed [$];
    // The sweep goes on after the first failure to show every delay that fails.
    fail_grace = 20000;
    wait_ready();
    for (int delay = 9; delay <= 20; delay++) delays.push_back(delay);
    delays.push_back(24);
    delays.push_back(32);
    foreach (delays[i]) begin
      bit wrong;
      waiter_ahead_of_new_rdx(30 + i, delays[i], wrong);
      if (wrong) failed.push_back(delays[i]);
    end
    $display("delays with the waiter granted out of order: %s", failed.size() == 0 ? "none" : core_list(failed));
    final_checks();
  endtask

  // HEAD REPLAY BEHIND A FINAL UPDATE
  // Bank 3 has two ways enabled, so that each delay of the sweep fills its
  // set with three lines. Core C's RDX of line X, shared by one core,
  // holds X busy while that core keeps its INV ack. A miss of the set then
  // evicts the other line, its acks kept back, so the RDX of core A and then
  // of core B for X, both on req0, wait for the bank. The eviction's acks go
  // first, which replays A from the head of the bank's list, and the ack for
  // X follows a given number of cycles later, so that C's final update may
  // come between the replays of A and B. X must go to C, A and B in turn.
  task automatic head_replay_behind_update(int set, int delay, output bit wrong);
    int sharer;
    int other;
    int taker;
    int evicter;
    int first;
    int second;
    int x;
    int v;
    int y;
    int flits;
    int start;
    int expected [$];
    int seen [$];
    sharer = core_of(0, 10);
    other = core_of(1, 10);
    taker = core_of(3, 10);
    evicter = core_of(5, 10);
    first = core_of(8, 10);
    second = core_of(12, 10);
    expected = '{taker, first, second};
    x = line(3, set, 1);
    v = line(3, set, 2);
    y = line(3, set, 3);
    watch(x);
    request(sharer, RDS, x);
    request(other, RDS, v);
    wait_idle();

    // C's transaction on X
    flits = aweigh_tb.cores.inv_flits[x];
    aweigh_tb.cores.hold_ack_line = x;
    request(taker, RDX, x, 1);
    start = aweigh_tb.scoreboard.cycle;
    while (aweigh_tb.cores.inv_flits[x] == flits) begin
      if (aweigh_tb.scoreboard.cycle - start > 500) begin
        aweigh_tb.scoreboard.fail($sformatf("bench: no INV for the RDX of core %0d", taker));
        return;
      end
      cycles(1);
    end

    // An eviction that holds the set
    flits = aweigh_tb.cores.inv_flits[v];
    aweigh_tb.cores.hold_acks = 1;
    request(evicter, RDS, y, 1);
    start = aweigh_tb.scoreboard.cycle;
    while (aweigh_tb.cores.inv_flits[v] == flits) begin
      if (aweigh_tb.scoreboard.cycle - start > 500) begin
        aweigh_tb.scoreboard.fail($sformatf("bench: the miss of line %0d evicted nothing", y));
        return;
      end
      cycles(1);
    end
    cycles(20);

    // Two waiters for the bank
    request(first, RDX, x, 0);
    cycles(30);
    request(second, RDX, x, 0);
    cycles(30);
    if (aweigh_tb.scoreboard.pending_op(first, x) < 0 || aweigh_tb.scoreboard.pending_op(second, x) < 0)
      aweigh_tb.scoreboard.fail($sformatf("bench: the RDX of core %0d or %0d did not wait", first, second));

    aweigh_tb.cores.hold_acks = 0;
    cycles(delay);
    aweigh_tb.cores.hold_ack_line = -1;
    wait_idle();
    for (int i = 0; i < event_line.size(); i++)
      if (event_line[i] == x && event_kind[i] == int'(RSP_GNT_X)) seen.push_back(event_core[i]);
    wrong = core_list(seen) != core_list(expected);
    if (wrong)
      aweigh_tb.scoreboard.fail($sformatf("line %0d granted to cores %s, expected %s: cores %0d and %0d waited for the bank in that order on req0, and the ack that ends the RDX of core %0d came %0d cycles after the eviction's acks",
                                          x, core_list(seen), core_list(expected), first, second, taker, delay));
  endtask

  // LINE WAITER BEHIND A LATER WAITER FOR THE BANK
  // Core "early" sends RDX of a busy line and waits behind its transaction.
  // An eviction then raises the set's count, so core "first", later on the
  // same channel, waits for the bank. The line's transaction ends the given
  // delay after the eviction's acks, and "early" must still be granted first.
  task automatic older_line_waiter(int set, int delay, output bit wrong);
    int sharer;
    int other;
    int taker;
    int evicter;
    int early;
    int first;
    int x;
    int v;
    int y;
    int flits;
    int start;
    int expected [$];
    int seen [$];
    sharer = core_of(0, 10);
    other = core_of(1, 10);
    taker = core_of(3, 10);
    evicter = core_of(5, 10);
    early = core_of(6, 10);
    first = core_of(8, 10);
    expected = '{taker, early, first};
    x = line(3, set, 1);
    v = line(3, set, 2);
    y = line(3, set, 3);
    watch(x);
    request(sharer, RDS, x);
    request(other, RDS, v);
    wait_idle();
    flits = aweigh_tb.cores.inv_flits[x];
    aweigh_tb.cores.hold_ack_line = x;
    request(taker, RDX, x, 1);
    start = aweigh_tb.scoreboard.cycle;
    while (aweigh_tb.cores.inv_flits[x] == flits) begin
      if (aweigh_tb.scoreboard.cycle - start > 500) begin
        aweigh_tb.scoreboard.fail("bench: no INV");
        return;
      end
      cycles(1);
    end
    request(early, RDX, x, 0);
    cycles(30);
    flits = aweigh_tb.cores.inv_flits[v];
    aweigh_tb.cores.hold_acks = 1;
    request(evicter, RDS, y, 1);
    start = aweigh_tb.scoreboard.cycle;
    while (aweigh_tb.cores.inv_flits[v] == flits) begin
      if (aweigh_tb.scoreboard.cycle - start > 500) begin
        aweigh_tb.scoreboard.fail("bench: no eviction");
        return;
      end
      cycles(1);
    end
    cycles(20);
    request(first, RDX, x, 0);
    cycles(30);
    if (aweigh_tb.scoreboard.pending_op(first, x) < 0 || aweigh_tb.scoreboard.pending_op(early, x) < 0)
      aweigh_tb.scoreboard.fail("bench: an RDX did not wait");
    aweigh_tb.cores.hold_acks = 0;
    cycles(delay);
    aweigh_tb.cores.hold_ack_line = -1;
    wait_idle();
    for (int i = 0; i < event_line.size(); i++)
      if (event_line[i] == x && event_kind[i] == int'(RSP_GNT_X)) seen.push_back(event_core[i]);
    wrong = core_list(seen) != core_list(expected);
    $display("delay %0d: line %0d granted to %s, expected %s", delay, x, core_list(seen), core_list(expected));
  endtask

  task automatic run_older_line_waiter();
    int failed [$];
    fail_grace = 40000;
    wait_ready();
    write_register(3, int'(REG_WAY_DISABLE), 32'hfffc, 32'hfffc, 32'hffff);
    for (int delay = 0; delay <= 80; delay += 4) begin
      bit wrong;
      older_line_waiter(delay, delay, wrong);
      if (wrong) failed.push_back(delay);
    end
    $display("delays with the line waiter granted out of order: %s", failed.size() == 0 ? "none" : core_list(failed));
    if (failed.size() != 0) aweigh_tb.scoreboard.fail("older line waiter granted after a later RDX of its channel");
    write_register(3, int'(REG_WAY_DISABLE), 32'h0, 32'h0, 32'hffff);
    final_checks();
  endtask

  task automatic run_head_replay_behind_update();
    int failed [$];
    // The sweep goes on after the first failure to show every delay that fails.
    fail_grace = 40000;
    wait_ready();
    write_register(3, int'(REG_WAY_DISABLE), 32'hfffc, 32'hfffc, 32'hffff);
    for (int delay = 0; delay <= 60; delay++) begin
      bit wrong;
      head_replay_behind_update(delay, delay, wrong);
      if (wrong) failed.push_back(delay);
    end
    $display("delays with the head waiter granted out of order: %s", failed.size() == 0 ? "none" : core_list(failed));
    write_register(3, int'(REG_WAY_DISABLE), 32'h0, 32'h0, 32'hffff);
    final_checks();
  endtask

  // OLDEST READERS IN THE FINAL UPDATE
  // The requester's READ is held while three more RDS of the line arrive and
  // wait. Once it returns, the final update must grant all three with the
  // READ's version (a reader replayed later hits and gets no data), and a
  // write must then invalidate exactly the four readers.
  task automatic readers_in_final_update(int set, int requester, int waiters [3]);
    int x;
    int writer;
    int start;
    int first;
    int readers [$];
    int seen [$];
    int unsigned version;
    writer = core_of(11, 3);
    x = line(3, set, 1804);
    watch(x);
    aweigh_tb.fabric.hold_line = x;
    request(requester, RDS, x);
    start = aweigh_tb.scoreboard.cycle;
    while (aweigh_tb.fabric.read_count[x] == 0) begin
      if (aweigh_tb.scoreboard.cycle - start > 500) begin
        aweigh_tb.scoreboard.fail($sformatf("bench: no READ for line %0d", x));
        return;
      end
      cycles(1);
    end
    for (int i = 0; i < 3; i++) begin
      request(waiters[i], RDS, x);
      cycles(10);
    end
    cycles(40);
    aweigh_tb.fabric.hold_line = -1;
    wait_idle();

    version = aweigh_tb.fabric.read_delivered[x];
    readers.push_back(requester);
    for (int i = 0; i < 3; i++) readers.push_back(waiters[i]);
    foreach (readers[r]) begin
      int unsigned data;
      data = 0;
      for (int i = 0; i < event_line.size(); i++)
        if (event_line[i] == x && event_core[i] == readers[r] && event_kind[i] == int'(RSP_GNT_S)) data = event_data[i];
      if (data != version)
        aweigh_tb.scoreboard.fail($sformatf("core %0d (segment %0d) was granted line %0d with data %h, not the READ's version %h, so the final update did not grant it (readers %s)",
                                            readers[r], readers[r] / SEG_CORES, x, data, version, core_list(readers)));
    end

    first = event_line.size();
    request(writer, RDX, x);
    wait_idle();
    for (int i = first; i < event_line.size(); i++)
      if (event_line[i] == x && event_kind[i] >= EVENT_INV) seen.push_back(event_core[i]);
    seen.sort();
    readers.sort();
    if (core_list(seen) != core_list(readers))
      aweigh_tb.scoreboard.fail($sformatf("the write of line %0d invalidated cores %s, the granted readers are %s",
                                          x, core_list(seen), core_list(readers)));
  endtask

  task automatic run_grouped_grant_oldest_readers();
    int requester;
    int mixed [3];
    int other [3];
    int same [3];
    fail_grace = 20000;
    requester = core_of(2, 1);
    // Set element by element, since one simulator left all but the first
    // element of a pattern of function calls at zero.
    mixed[0] = core_of(2, 5);
    mixed[1] = core_of(7, 1);
    mixed[2] = core_of(7, 5);
    other[0] = core_of(7, 1);
    other[1] = core_of(7, 5);
    other[2] = core_of(7, 9);
    same[0] = core_of(2, 5);
    same[1] = core_of(2, 9);
    same[2] = core_of(2, 12);
    wait_ready();
    readers_in_final_update(50, requester, mixed);
    readers_in_final_update(51, requester, other);
    readers_in_final_update(52, requester, same);
    final_checks();
  endtask

  // READERS BEHIND AN OLDER RDX
  // The READ of core P's RDS miss is held while RDS and RDX requests of the
  // line arrive, each on its core's own channel, and wait behind the miss.
  // The final update may grant waiting readers, but on each request channel
  // the line must be granted in the order in which that channel brought its
  // requests, so no reader may be granted ahead of an older RDX of its
  // channel.
  task automatic readers_behind_rdx(int set, int requester, int waiters [$], int ops [$], output bit wrong,
                                    input int bank = 3);
    int x;
    int start;
    int from;
    int unsigned version;
    string order;
    int arrival [2][$];
    int seen [2][$];
    x = line(bank, set, 1806);
    watch(x);
    from = event_line.size();
    arrival[requester / SEG_CORES % 2].push_back(requester);
    foreach (waiters[i]) arrival[waiters[i] / SEG_CORES % 2].push_back(waiters[i]);

    aweigh_tb.fabric.hold_line = x;
    request(requester, RDS, x, requester / SEG_CORES % 2);
    start = aweigh_tb.scoreboard.cycle;
    while (aweigh_tb.fabric.read_count[x] == 0) begin
      if (aweigh_tb.scoreboard.cycle - start > 500) begin
        aweigh_tb.scoreboard.fail($sformatf("bench: no READ for line %0d", x));
        return;
      end
      cycles(1);
    end
    order = "";
    foreach (waiters[i]) begin
      request(waiters[i], ops[i], x, waiters[i] / SEG_CORES % 2);
      order = $sformatf("%s %s %0d", order, op_name(ops[i]), waiters[i]);
      cycles(10);
    end
    cycles(40);
    foreach (waiters[i])
      if (aweigh_tb.scoreboard.pending_op(waiters[i], x) < 0)
        aweigh_tb.scoreboard.fail($sformatf("bench: core %0d was answered on line %0d before the READ returned", waiters[i], x));
    aweigh_tb.fabric.hold_line = -1;
    wait_idle();

    for (int i = from; i < event_line.size(); i++)
      if (event_line[i] == x && (event_kind[i] == int'(RSP_GNT_S) || event_kind[i] == int'(RSP_GNT_X)))
        seen[event_core[i] / SEG_CORES % 2].push_back(event_core[i]);

    // Readers ahead of every RDX still go with the final update
    version = aweigh_tb.fabric.read_delivered[x];
    foreach (waiters[w]) begin
      int unsigned data;
      if (ops[w] != RDS) break;
      data = 0;
      for (int i = from; i < event_line.size(); i++)
        if (event_line[i] == x && event_core[i] == waiters[w] && event_kind[i] == int'(RSP_GNT_S)) data = event_data[i];
      if (data != version)
        aweigh_tb.scoreboard.fail($sformatf("core %0d, a reader ahead of every RDX of line %0d, was granted with data %h, not the READ's version %h, so the final update did not grant it",
                                            waiters[w], x, data, version));
    end

    wrong = 0;
    for (int channel = 0; channel < 2; channel++) begin
      $display("line %0d after RDS %0d,%s: req%0d brought %s, granted %s", x, requester, order, channel,
               core_list(arrival[channel]), core_list(seen[channel]));
      if (core_list(seen[channel]) != core_list(arrival[channel])) begin
        wrong = 1;
        aweigh_tb.scoreboard.fail($sformatf("line %0d on req%0d granted to cores %s, not in the order %s of their requests (waiters%s)",
                                            x, channel, core_list(seen[channel]), core_list(arrival[channel]), order));
      end
    end
  endtask

  task automatic run_grant_behind_older_rdx();
    int requester;
    int writer;
    int writer_odd;
    int readers [3];
    int other;
    int failed [$];
    bit wrong;
    fail_grace = 20000;
    requester = core_of(3, 6);
    writer = core_of(2, 6);
    writer_odd = core_of(7, 6);
    readers[0] = core_of(4, 6);
    readers[1] = core_of(8, 6);
    readers[2] = core_of(9, 6);
    other = core_of(5, 6);
    wait_ready();

    // RDX first, one reader after it
    readers_behind_rdx(80, requester, '{writer, readers[0]}, '{RDX, RDS}, wrong);
    if (wrong) failed.push_back(1);

    // RDX second, a reader on each side
    readers_behind_rdx(81, requester, '{readers[0], writer, readers[1]}, '{RDS, RDX, RDS}, wrong);
    if (wrong) failed.push_back(2);

    // RDX first, two readers after it
    readers_behind_rdx(82, requester, '{writer, readers[0], readers[1]}, '{RDX, RDS, RDS}, wrong);
    if (wrong) failed.push_back(3);

    // A reader of the other channel between the RDX and a reader of its own
    readers_behind_rdx(83, requester, '{writer, other, readers[0]}, '{RDX, RDS, RDS}, wrong);
    if (wrong) failed.push_back(4);

    // All on req1, with the requester
    readers_behind_rdx(84, requester, '{writer_odd, readers[2]}, '{RDX, RDS}, wrong);
    if (wrong) failed.push_back(5);

    // The first two patterns again in banks 0 and 1, whose grants read their own bank's waiters
    readers_behind_rdx(80, requester, '{writer, readers[0]}, '{RDX, RDS}, wrong, 0);
    if (wrong) failed.push_back(6);
    readers_behind_rdx(81, requester, '{readers[0], writer, readers[1]}, '{RDS, RDX, RDS}, wrong, 1);
    if (wrong) failed.push_back(7);

    $display("patterns with a reader granted ahead of an older RDX of its channel: %s",
             failed.size() == 0 ? "none" : core_list(failed));
    final_checks();
  endtask

  // DEFERRED DURING THE FINAL PASS
  // Core A's RDX of line X holds it busy while the sole sharer keeps its INV
  // ack. Core Y1 sends RDX of X on req0 a given delay after the ack is let go
  // (before it, when the delay is negative), and core Y2 a given gap after
  // Y1, also on req0. Over the sweep Y1 finds X busy shortly before A's final
  // update, so that its DEFER may reach the tracker after the update has
  // taken the line's waiters. X must go to A, Y1 and Y2 in turn. The last
  // owner writes X back, so every run starts from an absent line.
  task automatic deferred_behind_final_pass(int x, int delay, int gap, output bit wrong, output int update_seen);
    int sharer;
    int taker;
    int first;
    int second;
    int flits;
    int start;
    int from;
    int released;
    int expected [$];
    int seen [$];
    sharer = core_of(1, 11);
    taker = core_of(3, 11);
    first = core_of(4, 11);
    second = core_of(6, 11);
    expected = '{taker, first, second};
    wrong = 0;
    update_seen = -1;
    from = event_line.size();
    request(sharer, RDS, x);
    wait_idle();

    // A's transaction on X
    flits = aweigh_tb.cores.inv_flits[x];
    aweigh_tb.cores.hold_ack_line = x;
    request(taker, RDX, x, 1);
    start = aweigh_tb.scoreboard.cycle;
    while (aweigh_tb.cores.inv_flits[x] == flits) begin
      if (aweigh_tb.scoreboard.cycle - start > 500) begin
        aweigh_tb.scoreboard.fail($sformatf("bench: no INV for the RDX of core %0d", taker));
        return;
      end
      cycles(1);
    end
    cycles(20);

    // The ack, Y1 and Y2, at cycles counted from the ack's release
    released = aweigh_tb.scoreboard.cycle - (delay < 0 ? delay : 0);
    for (int t = delay < 0 ? delay : 0; t <= 0 || t <= delay + gap; t++) begin
      if (t == 0) aweigh_tb.cores.hold_ack_line = -1;
      if (t == delay) request(first, RDX, x, 0);
      if (t == delay + gap) request(second, RDX, x, 0);
      cycles(1);
    end
    wait_idle();

    for (int i = from; i < event_line.size(); i++) begin
      if (event_line[i] != x || event_kind[i] != int'(RSP_GNT_X)) continue;
      seen.push_back(event_core[i]);
      if (event_core[i] == taker) update_seen = event_cycle[i] - released;
    end
    wrong = core_list(seen) != core_list(expected);
    if (wrong)
      $display("delay %0d gap %0d: line %0d granted to %s, expected %s", delay, gap, x, core_list(seen),
               core_list(expected));

    if (seen.size() != 0) request(seen[$], WB, x);
    wait_idle();
  endtask

  // A's grant leaves the slice a fixed time after its final update, and Y1
  // reaches its bank a fixed time after it is sent, so the two cycles, both
  // counted from the ack's release, show where Y1 met the update.
  task automatic run_deferred_during_final_pass();
    int x;
    int failed [$];
    // The sweep goes on after the first failure to show every delay that fails.
    fail_grace = 400000;
    cycle_limit = 400000;
    wait_ready();
    x = line(1, 70, 1805);
    watch(x);
    for (int delay = -12; delay <= 16; delay += sampled_sweep ? 3 : 1) begin
      int gaps [$];
      int earliest;
      int latest;
      earliest = 1 << 30;
      latest = -1;
      for (int gap = 1; gap <= 30; gap += sampled_sweep ? 5 : 1) begin
        bit wrong;
        int update_seen;
        deferred_behind_final_pass(x, delay, gap, wrong, update_seen);
        if (wrong) gaps.push_back(gap);
        if (update_seen < earliest) earliest = update_seen;
        if (update_seen > latest) latest = update_seen;
      end
      $display("delay %0d: A granted %0d to %0d cycles after the ack was let go, Y2 granted ahead of Y1 at gaps %s",
               delay, earliest, latest, gaps.size() == 0 ? "none" : core_list(gaps));
      if (gaps.size() != 0) failed.push_back(delay);
    end
    $display("delays with Y2 granted ahead of Y1: %s", failed.size() == 0 ? "none" : core_list(failed));
    if (failed.size() != 0)
      aweigh_tb.scoreboard.fail($sformatf("RDX deferred during the final pass granted after a later RDX of its channel (delays %s)",
                                          core_list(failed)));
    final_checks();
    cycle_limit = 40000;
  endtask

  // RDX BEHIND AN EVICTING READ
  // Bank 1 keeps ways 0 and 1 of every set. Set 12 holds line X, read by core
  // A, and line V, read by core C. Core R's RDS of X needs a way for its
  // segment and evicts V, whose ack is kept. Core W, on R's channel, then sends
  // RDX of X, which waits for the bank behind the eviction, and a miss of
  // another set ends meanwhile, which replays the bank's list. X must still
  // go to R before W.
  task automatic run_rdx_behind_evicting_read();
    int sharer;
    int reader;
    int evicter;
    int writer;
    int x;
    int v;
    int other;
    int flits;
    int start;
    int from;
    int seen [$];
    sharer = core_of(2, 6);
    reader = core_of(4, 6);
    evicter = core_of(5, 6);
    writer = core_of(7, 6);
    wait_ready();
    write_register(1, int'(REG_WAY_DISABLE), 32'hfffc, 32'hfffc, 32'hffff);
    x = line(1, 12, 1);
    v = line(1, 12, 2);
    other = line(1, 50, 1);
    watch(x);
    request(sharer, RDS, x);
    request(reader, RDS, v);
    wait_idle();
    from = event_line.size();

    // R evicts V, W waits for the bank
    aweigh_tb.cores.hold_acks = 1;
    flits = invalidations('{v});
    request(evicter, RDS, x, 1);
    start = aweigh_tb.scoreboard.cycle;
    while (invalidations('{v}) == flits && aweigh_tb.scoreboard.cycle - start < 500) cycles(1);
    if (invalidations('{v}) == flits)
      aweigh_tb.scoreboard.fail($sformatf("bench: the RDS of core %0d on line %0d evicted nothing", evicter, x));
    request(writer, RDX, x, 1);
    cycles(40);
    if (aweigh_tb.scoreboard.pending_op(writer, x) < 0)
      aweigh_tb.scoreboard.fail($sformatf("bench: the RDX of core %0d on line %0d did not wait", writer, x));

    // A bank event, then the eviction's ack
    request(core_of(9, 6), RDS, other);
    wait_answer(core_of(9, 6), other, 1000);
    cycles(40);
    aweigh_tb.cores.hold_acks = 0;
    wait_answer(evicter, x, 2000);
    wait_answer(writer, x, 2000);
    wait_idle();

    for (int i = from; i < event_line.size(); i++)
      if (event_line[i] == x && (event_kind[i] == int'(RSP_GNT_S) || event_kind[i] == int'(RSP_GNT_X)))
        seen.push_back(event_core[i]);
    $display("line %0d granted to %s, requests from %0d then %0d on req1", x, core_list(seen), evicter, writer);
    if (core_list(seen) != core_list('{evicter, writer}))
      aweigh_tb.scoreboard.fail($sformatf("RDX of core %0d granted line %0d ahead of the older RDS of core %0d on its channel (granted %s)",
                                          writer, x, evicter, core_list(seen)));

    write_register(1, int'(REG_WAY_DISABLE), 32'h0, 32'h0, 32'hffff);
    final_checks();
  endtask

  // RDX BEHIND A READ DEFERRED BY ITS EVDONE
  // As rdx_behind_evicting_read, but line X is owned by core O, which writes
  // it back while the eviction's ack is kept and the fabric keeps the WRITE.
  // R's EVDONE pass then defers R behind the writeback, W finds X busy too,
  // and when the write completes X must still go to R before W. Each timing
  // takes a fresh set of bank 1 and counts its cycles from O's WB: W's RDX
  // comes before the WB, so that W waits for the bank, or after it, so that
  // W is deferred behind the writeback; the eviction's ack is let go at a
  // given cycle and the WRITE a given delay after it. A waiting W is swept
  // over five ack times and four WRITE delays, a deferred W over two RDX
  // times and two ack times.
  function automatic string evdone_timing_name(int writer_at, int ack_at, int write_after);
    return $sformatf("RDX at %0d, ack at %0d, WRITE let go at %0d", writer_at, ack_at, ack_at + write_after);
  endfunction

  task automatic evdone_deferral_timing(int set, int writer_at, int ack_at, int write_after, output bit wrong,
                                        output int x, output string granted, input int victim_at = -100);
    int owner;
    int reader;
    int evicter;
    int writer;
    int victim_reader;
    int v;
    int flits;
    int start;
    int from;
    int written;
    int taken;
    int seen [$];
    owner = core_of(2, 6);
    reader = core_of(4, 6);
    evicter = core_of(5, 6);
    writer = core_of(7, 6);
    victim_reader = core_of(9, 6);
    wrong = 0;
    x = line(1, set, 1);
    v = line(1, set, 2);
    watch(x);
    request(owner, RDX, x);
    request(reader, RDS, v);
    wait_idle();
    from = event_line.size();

    // R evicts V, its ack kept
    aweigh_tb.cores.hold_acks = 1;
    flits = invalidations('{v});
    request(evicter, RDS, x, 1);
    start = aweigh_tb.scoreboard.cycle;
    while (invalidations('{v}) == flits && aweigh_tb.scoreboard.cycle - start < 500) cycles(1);
    if (invalidations('{v}) == flits) begin
      aweigh_tb.scoreboard.fail($sformatf("bench: the RDS of core %0d on line %0d evicted nothing", evicter, x));
      return;
    end

    // W, O's WB with its WRITE kept, the ack, the WRITE
    for (int t = -40; t <= ack_at + write_after; t++) begin
      if (t == writer_at) request(writer, RDX, x, 1);
      if (t == victim_at) request(victim_reader, RDS, v, 0);
      if (t == 0) begin
        if (writer_at < 0 && aweigh_tb.scoreboard.pending_op(writer, x) < 0)
          aweigh_tb.scoreboard.fail($sformatf("bench: the RDX of core %0d on line %0d did not wait", writer, x));
        aweigh_tb.fabric.hold_line = x;
        request(owner, WB, x);
        written = aweigh_tb.scoreboard.cycle;
      end
      if (t == ack_at) aweigh_tb.cores.hold_acks = 0;
      if (t == ack_at + write_after) aweigh_tb.fabric.hold_line = -1;
      cycles(1);
    end
    wait_answer(evicter, x, 3000);
    wait_answer(writer, x, 3000);
    if (victim_at != -100) wait_answer(victim_reader, v, 3000);
    wait_idle();

    // Report when the fabric took the WRITE: it arrives some twenty cycles
    // after the WB, so a WRITE let go earlier is answered at the fabric's own
    // latency.
    taken = -1;
    for (int i = from; i < event_line.size(); i++) begin
      if (event_line[i] != x) continue;
      if (event_kind[i] == EVENT_WRITE && taken < 0) taken = event_cycle[i] - written;
      if (event_kind[i] == int'(RSP_GNT_S) || event_kind[i] == int'(RSP_GNT_X)) seen.push_back(event_core[i]);
    end
    granted = core_list(seen);
    wrong = granted != core_list('{evicter, writer});
    $display("%s, WRITE taken at %0d: line %0d granted to %s, requests from %0d then %0d on req1%s",
             evdone_timing_name(writer_at, ack_at, write_after), taken, x, granted, evicter, writer,
             wrong ? ", out of order" : "");
  endtask

  task automatic run_rdx_behind_evdone_deferral();
    int acks [$] = '{0, 10, 30, 60, 120};
    int delays [$] = '{0, 10, 50, 200};
    int late_writers [$] = '{10, 40};
    int late_acks [$] = '{30, 120};
    int writer_at [$];
    int ack_at [$];
    int write_after [$];
    int first_x;
    string first_granted;
    string failed [$];
    wait_ready();
    write_register(1, int'(REG_WAY_DISABLE), 32'hfffc, 32'hfffc, 32'hffff);

    // W waiting for the bank
    foreach (acks[i])
      foreach (delays[k]) begin
        writer_at.push_back(-40);
        ack_at.push_back(acks[i]);
        write_after.push_back(delays[k]);
      end

    // W deferred behind the writeback
    foreach (late_writers[i])
      foreach (late_acks[k]) begin
        writer_at.push_back(late_writers[i]);
        ack_at.push_back(late_acks[k]);
        write_after.push_back(50);
      end

    foreach (writer_at[i]) begin
      bit wrong;
      int x;
      string granted;
      evdone_deferral_timing(13 + i, writer_at[i], ack_at[i], write_after[i], wrong, x, granted);
      if (!wrong) continue;
      if (failed.size() == 0) begin
        first_x = x;
        first_granted = granted;
      end
      failed.push_back(evdone_timing_name(writer_at[i], ack_at[i], write_after[i]));
    end

    $display("timings with W granted ahead of R: %0d of %0d", failed.size(), writer_at.size());
    foreach (failed[i]) $display("  %s", failed[i]);
    if (failed.size() != 0)
      aweigh_tb.scoreboard.fail($sformatf("RDX of core %0d granted line %0d ahead of the older RDS of core %0d, deferred by its EVDONE (granted %s; %0d of %0d timings out of order)",
                                          core_of(7, 6), first_x, core_of(5, 6), first_granted, failed.size(),
                                          writer_at.size()));

    write_register(1, int'(REG_WAY_DISABLE), 32'h0, 32'h0, 32'hffff);
    final_checks();
  endtask

  // A READ OF THE VICTIM BEHIND THE EVDONE DEFERRAL
  // As the waiting W of rdx_behind_evdone_deferral, but core Z reads line V
  // while V's eviction is under way, so Z waits behind the eviction and the
  // EVDONE pass moves it to the bank's list behind W. R, deferred by that pass,
  // must take W's place ahead of Z as well, or R waits for Z, Z for W and W
  // for R. Each timing takes a fresh set of bank 1 and checks that all three
  // are answered, R before W.
  task automatic run_evdone_deferral_victim_reader();
    int victim_ats [$] = '{10, 25};
    int acks [$] = '{30, 60};
    int timings;
    int out_of_order;
    wait_ready();
    write_register(1, int'(REG_WAY_DISABLE), 32'hfffc, 32'hfffc, 32'hffff);
    foreach (victim_ats[i])
      foreach (acks[k]) begin
        bit wrong;
        int x;
        string granted;
        evdone_deferral_timing(40 + timings, -40, acks[k], 50, wrong, x, granted, victim_ats[i]);
        $display("read of the victim at %0d, ack at %0d: line %0d granted to %s", victim_ats[i], acks[k], x, granted);
        timings++;
        if (wrong) out_of_order++;
      end
    if (out_of_order != 0)
      aweigh_tb.scoreboard.fail($sformatf("RDX of core %0d granted ahead of the older RDS of core %0d with a read of the victim waiting (%0d of %0d timings)",
                                          core_of(7, 6), core_of(5, 6), out_of_order, timings));
    write_register(1, int'(REG_WAY_DISABLE), 32'h0, 32'h0, 32'hffff);
    final_checks();
  endtask

  // READER DEFERRED BY AN EVDONE AND GRANTED
  // Bank 2 keeps ways 0 and 1 of every set. Set 20 holds line X, owned by core
  // O, and line V, read by core C. Eleven misses whose READs the fabric keeps
  // take tracker entries 0 to 10 of the bank, so core E's RDS of X, which needs
  // a way for its segment and evicts V, waits in a high entry. Once the misses
  // are answered, core Z of O's segment sends RDS of X, which waits for the
  // bank behind the eviction; a miss of another set then ends and replays it,
  // and its recall makes X busy. The eviction's ack is let go last: the EVDONE
  // pass defers E behind the recall, whose final update grants E in V's freed
  // way. An RDX of X by core W follows, and then a read of X by core U must be
  // answered at once: nothing of E may stay counted in the set once its grant
  // has freed its entry.
  task automatic run_evdone_deferral_granted();
    int owner;
    int reader;
    int evicter;
    int recaller;
    int writer;
    int late;
    int x;
    int v;
    int other;
    int misses [$];
    int flits;
    int start;
    int retries;
    owner = core_of(1, 4);
    reader = core_of(3, 4);
    evicter = core_of(7, 4);
    recaller = core_of(1, 5);
    writer = core_of(9, 4);
    late = core_of(11, 4);
    wait_ready();
    write_register(2, int'(REG_WAY_DISABLE), 32'hfffc, 32'hfffc, 32'hffff);
    x = line(2, 20, 1);
    v = line(2, 20, 2);
    other = line(2, 45, 1);
    watch(x);
    request(owner, RDX, x);
    request(reader, RDS, v);
    wait_idle();

    // Entries 0 to 10 held by misses
    aweigh_tb.fabric.hold_all = 1;
    retries = aweigh_tb.scoreboard.retries;
    for (int i = 0; i < 11; i++) begin
      misses.push_back(line(2, 30 + i, 1));
      request(core_of(5, i), RDS, misses[i]);
    end
    cycles(100);
    foreach (misses[i])
      if (aweigh_tb.scoreboard.pending_op(core_of(5, i), misses[i]) < 0 || aweigh_tb.scoreboard.retries != retries)
        aweigh_tb.scoreboard.fail($sformatf("bench: the miss of line %0d holds no tracker entry", misses[i]));

    // E's eviction of V, its ack kept
    aweigh_tb.cores.hold_acks = 1;
    flits = invalidations('{v});
    request(evicter, RDS, x);
    start = aweigh_tb.scoreboard.cycle;
    while (invalidations('{v}) == flits && aweigh_tb.scoreboard.cycle - start < 500) cycles(1);
    if (invalidations('{v}) == flits)
      aweigh_tb.scoreboard.fail($sformatf("bench: the RDS of core %0d on line %0d evicted nothing", evicter, x));
    aweigh_tb.fabric.hold_all = 0;
    foreach (misses[i]) wait_answer(core_of(5, i), misses[i], 1000);

    // Z waits for the bank, and a miss elsewhere replays it into its recall
    request(recaller, RDS, x);
    cycles(40);
    flits = invalidations('{x});
    request(core_of(13, 4), RDS, other);
    start = aweigh_tb.scoreboard.cycle;
    while (invalidations('{x}) == flits && aweigh_tb.scoreboard.cycle - start < 500) cycles(1);
    if (invalidations('{x}) == flits)
      aweigh_tb.scoreboard.fail($sformatf("bench: the RDS of core %0d on line %0d recalled nothing", recaller, x));

    // The acks, then the grants of Z and E
    aweigh_tb.cores.hold_acks = 0;
    wait_answer(recaller, x, 2000);
    wait_answer(evicter, x, 2000);
    if (aweigh_tb.cores.state[evicter * LINES + x] != aweigh_tb.cores.SHARED)
      aweigh_tb.scoreboard.fail($sformatf("core %0d was not granted line %0d", evicter, x));

    // A write and a read of X after it
    request(writer, RDX, x);
    wait_answer(writer, x, 2000);
    request(late, RDS, x);
    wait_answer(late, x, 2000);

    write_register(2, int'(REG_WAY_DISABLE), 32'h0, 32'h0, 32'hffff);
    final_checks();
  endtask

  // GRANT BEHIND A DEFERRED HEAD
  // Bank 3 has two ways enabled and set 90 holds lines X and V, each read by
  // one core, so that core S's RDS of line Y evicts one of them, its acks
  // kept back. Core W's RDX of Y then waits for the bank, on req0 behind S.
  // Once the acks are let go, the EVDONE pass opens S's miss, whose READ the
  // fabric keeps, and W's replay from the head of the bank's list finds Y
  // busy. Core R, in S's segment so that a grouped grant needs no new way,
  // sends RDS of Y on req0 a given gap after the acks. The READ is answered
  // a given delay after the fabric took it, which is about when W's replay
  // reaches the bank, so that S's final update may be built before W's DEFER
  // reaches the tracker. On req0 the line must go to S, W and R in turn.
  // Every core then gives up its lines, so each run starts from an empty set.
  task automatic read_behind_deferred_head(int set, int gap, int delay, output bit wrong);
    int holders [2];
    int lines [$];
    int owners [$];
    int requester;
    int writer;
    int reader;
    int y;
    int flits;
    int reads;
    int start;
    int from;
    int read_seen;
    int unsigned version;
    bit in_update;
    int arrival [2][$];
    int seen [2][$];
    holders[0] = core_of(1, 12);
    holders[1] = core_of(3, 12);
    requester = core_of(2, 12);
    reader = core_of(2, 13);
    writer = core_of(4, 12);
    lines = '{line(3, set, 1), line(3, set, 2)};
    y = line(3, set, 3);
    wrong = 0;
    in_update = 0;
    read_seen = -1;
    from = event_line.size();
    arrival[0] = '{requester, writer, reader};
    foreach (holders[i]) request(holders[i], RDS, lines[i], holders[i] / SEG_CORES % 2);
    wait_idle();

    // S's miss and the eviction that it waits for
    flits = invalidations(lines);
    reads = aweigh_tb.fabric.read_count[y];
    aweigh_tb.fabric.hold_line = y;
    aweigh_tb.cores.hold_acks = 1;
    request(requester, RDS, y, 0);
    start = aweigh_tb.scoreboard.cycle;
    while (invalidations(lines) == flits) begin
      if (aweigh_tb.scoreboard.cycle - start > 500) begin
        aweigh_tb.scoreboard.fail($sformatf("bench: the miss of line %0d evicted nothing", y));
        return;
      end
      cycles(1);
    end
    cycles(20);

    // W waits for the bank
    request(writer, RDX, y, 0);
    cycles(30);
    if (aweigh_tb.scoreboard.pending_op(writer, y) < 0 || aweigh_tb.scoreboard.pending_op(requester, y) < 0)
      aweigh_tb.scoreboard.fail($sformatf("bench: the RDS of core %0d or the RDX of core %0d did not wait",
                                          requester, writer));

    // The acks, R and the READ's answer, at cycles counted from the acks
    aweigh_tb.cores.hold_acks = 0;
    for (int t = 0; t < 1000; t++) begin
      if (t == gap) request(reader, RDS, y, 0);
      if (read_seen < 0 && aweigh_tb.fabric.read_count[y] != reads) read_seen = t;
      if (read_seen >= 0 && t == read_seen + delay) aweigh_tb.fabric.hold_line = -1;
      if (t >= gap && aweigh_tb.fabric.hold_line < 0) break;
      cycles(1);
    end
    if (aweigh_tb.fabric.hold_line >= 0) begin
      aweigh_tb.fabric.hold_line = -1;
      aweigh_tb.scoreboard.fail($sformatf("bench: no READ for line %0d after the eviction", y));
    end
    wait_idle();

    // A reader that the final update grants carries the READ's version
    version = aweigh_tb.fabric.read_delivered[y];
    for (int i = from; i < event_line.size(); i++) begin
      if (event_line[i] != y || (event_kind[i] != int'(RSP_GNT_S) && event_kind[i] != int'(RSP_GNT_X))) continue;
      seen[event_core[i] / SEG_CORES % 2].push_back(event_core[i]);
      if (event_core[i] == reader && event_data[i] == version) in_update = 1;
    end
    for (int channel = 0; channel < 2; channel++)
      if (core_list(seen[channel]) != core_list(arrival[channel])) wrong = 1;
    $display("gap %0d delay %0d: READ taken %0d cycles after the acks, req0 brought %s, granted %s, R granted %s%s",
             gap, delay, read_seen, core_list(arrival[0]), core_list(seen[0]),
             in_update ? "by S's final update" : "later", wrong ? " OUT OF ORDER" : "");

    // Every core gives up its lines
    owners = '{holders[0], holders[1], requester, reader, writer};
    lines.push_back(y);
    foreach (owners[c])
      foreach (lines[l]) begin
        if (aweigh_tb.cores.state[owners[c] * LINES + lines[l]] == aweigh_tb.cores.MODIFIED)
          request(owners[c], WB, lines[l], owners[c] / SEG_CORES % 2);
        else if (aweigh_tb.cores.state[owners[c] * LINES + lines[l]] == aweigh_tb.cores.SHARED)
          request(owners[c], EVS, lines[l], owners[c] / SEG_CORES % 2);
      end
    wait_idle();
  endtask

  // The READ goes back as soon as it is let go, so delay 0 is the earliest
  // answer. Small gaps send R while the eviction is open, and R waits for
  // the bank behind W.
  task automatic run_grant_behind_deferred_head();
    string failed;
    fail_grace = 400000;
    cycle_limit = 400000;
    aweigh_tb.fabric.latency_min = 0;
    aweigh_tb.fabric.latency_max = 0;
    wait_ready();
    write_register(3, int'(REG_WAY_DISABLE), 32'hfffc, 32'hfffc, 32'hffff);
    watch(line(3, 90, 3));
    failed = "";
    for (int gap = 0; gap <= 30; gap++) begin
      int delays [$];
      for (int delay = 0; delay <= 12; delay++) begin
        bit wrong;
        read_behind_deferred_head(90, gap, delay, wrong);
        if (wrong) delays.push_back(delay);
      end
      $display("gap %0d: R granted ahead of W at delays %s", gap, delays.size() == 0 ? "none" : core_list(delays));
      if (delays.size() != 0) failed = $sformatf("%s%s%0d (delays %s)", failed, failed == "" ? "" : ", ", gap,
                                                 core_list(delays));
    end
    $display("gaps with R granted ahead of W: %s", failed == "" ? "none" : failed);
    if (failed != "")
      aweigh_tb.scoreboard.fail($sformatf("RDS granted ahead of an older RDX of its channel that was deferred at the head of the bank's list (gaps %s)",
                                          failed));
    write_register(3, int'(REG_WAY_DISABLE), 32'h0, 32'h0, 32'hffff);
    final_checks();
    cycle_limit = 40000;
  endtask

  // BACKLOG AFTER A CORE RESET
  // 128 cores, positions 0 to 7 of every segment, each on its own request
  // channel, send RDS, RDX, EVS and WB by their state to 24 lines, 12 in
  // each of sets 40 and 41 of bank 1: a new request on each channel in about
  // half the cycles, and a request answered RETRY again 2 to 30 cycles
  // later. The router has one place on each response channel and frees it
  // 0 or 1 cycles after a flit. Without a reset the load runs 4,000 cycles,
  // and the cycles from its stop until every request is answered are the
  // reference. Then the load runs 2,000 cycles, a core reset of 6 cycles
  // comes, and the load goes on 2,000 cycles more, the cores learning of the
  // reset only from FLUSH. From the stop every open request must be
  // answered and the flush ended within BACKLOG_DRAIN_LIMIT cycles.
  //
  // A channel's new requests wait while 16 of its requests are queued in the
  // router, as the mesh holds the cores back. The two sets evict all the
  // time, so the slice takes only about 0.02 new requests a cycle on each
  // channel, and without the bound the load outruns it with no reset at all.
  // WBs that answer a recall and the requests sent again at FLUSH are not
  // held back. The limit is this case's own; doc/integration.rst gives no
  // bound, only the drains seen. The ECO revision, whose victim chains keep
  // the bank's eviction entry busy longer, needs the most of it.
  localparam int BACKLOG_DRAIN_LIMIT = 50000;
  localparam int BACKLOG_RUN_LIMIT = 390000;   // cycles of the whole case

  int backlog_lines [$];
  int backlog_cores [2][$];
  int backlog_sent [2];

  // One new request on the channel, from a core with nothing open on the line
  function automatic void backlog_request(int channel);
    repeat (16) begin
      int core;
      int index;
      int op;
      byte unsigned state;
      core = backlog_cores[channel][$urandom_range(backlog_cores[channel].size() - 1)];
      index = backlog_lines[$urandom_range(backlog_lines.size() - 1)];
      if (aweigh_tb.cores.busy(core, index)) continue;
      state = aweigh_tb.cores.state[core * LINES + index];
      if (state == aweigh_tb.cores.MODIFIED) op = WB;
      else if (state == aweigh_tb.cores.SHARED) op = $urandom_range(1) ? EVS : RDX;
      else op = $urandom_range(99) < 60 ? RDS : RDX;
      if (aweigh_tb.cores.issue(core, op, index, channel)) begin
        backlog_sent[channel]++;
        return;
      end
    end
  endfunction

  // Cycles of the core reset, of the first FLUSH flit after it and of the flush's end
  int backlog_reset = -1;
  int backlog_flush = -1;
  int backlog_flush_end = -1;
  int backlog_drops_before = 0;
  int backlog_quiet_drops = -1;

  function automatic void backlog_watch();
    int cycle;
    cycle = aweigh_tb.scoreboard.cycle;
    if (!aweigh_tb.core_rst_n) begin
      if (backlog_reset < 0) begin
        backlog_reset = cycle;
        backlog_drops_before = aweigh_tb.scoreboard.gate_drops;
      end
      return;
    end
    if (backlog_reset < 0) return;
    if (backlog_flush < 0 && aweigh_tb.cores.flush_flits != 0) begin
      backlog_flush = cycle;
      backlog_quiet_drops = aweigh_tb.scoreboard.gate_drops - backlog_drops_before;
    end
    if (backlog_flush >= 0 && backlog_flush_end < 0 && !aweigh_tb.cores.flush_expected) backlog_flush_end = cycle;
  endfunction

  task automatic backlog_load(int length);
    for (int t = 0; t < length; t++) begin
      for (int ch = 0; ch < 2; ch++)
        if (aweigh_tb.router.queued_requests(ch) < REQ_BUFFER && $urandom_range(1) == 0) backlog_request(ch);
      cycles(1);
      backlog_watch();
    end
  endtask

  // Cycles until nothing is open, queued, due again or flushing; -1 past the limit
  task automatic backlog_drain(int limit, output int length);
    int start;
    start = aweigh_tb.scoreboard.cycle;
    length = -1;
    while (aweigh_tb.scoreboard.outstanding != 0 || !aweigh_tb.router.queues_empty() || !aweigh_tb.cores.idle() ||
           aweigh_tb.cores.flush_expected) begin
      if (aweigh_tb.scoreboard.cycle - start >= limit) return;
      cycles(1);
      backlog_watch();
      if ((aweigh_tb.scoreboard.cycle - start) % 20000 == 0)
        $display("%0d cycles after the load stopped: %0d requests open, %0d and %0d queued in the router, %0d RETRYs, %0d grants",
                 aweigh_tb.scoreboard.cycle - start, aweigh_tb.scoreboard.outstanding,
                 aweigh_tb.router.queued_requests(0), aweigh_tb.router.queued_requests(1),
                 aweigh_tb.scoreboard.retries, aweigh_tb.scoreboard.grants);
    end
    length = aweigh_tb.scoreboard.cycle - start;
  endtask

  task automatic run_backlog_after_core_reset();
    int reference;
    int drain;
    int retries;
    int start;
    int stop;
    int late;
    int old_responses;
    cycle_limit = BACKLOG_RUN_LIMIT + 10000;
    start = aweigh_tb.scoreboard.cycle;
    aweigh_tb.router.set_egress(0, 1, 0, 1);
    aweigh_tb.router.set_egress(1, 1, 0, 1);
    aweigh_tb.router.set_egress(2, 8, 0, 1);
    aweigh_tb.cores.own_channel = 1;
    aweigh_tb.cores.retry_delay_min = 2;
    aweigh_tb.cores.retry_delay_max = 30;
    wait_ready();
    for (int i = 0; i < 24; i++) backlog_lines.push_back(line(1, 40 + i / 12, 300 + i));
    for (int segment = 0; segment < SEGMENTS; segment++)
      for (int k = 0; k < 8; k++) backlog_cores[segment % 2].push_back(core_of(segment, k));

    // Reference without a reset
    backlog_sent = '{0, 0};
    retries = aweigh_tb.scoreboard.retries;
    backlog_load(4000);
    backlog_drain(20000, reference);
    $display("without a reset: %0d and %0d new requests on req0 and req1 in 4000 cycles, %0d RETRYs, drained %0d cycles after the load stopped",
             backlog_sent[0], backlog_sent[1], aweigh_tb.scoreboard.retries - retries, reference);
    if (reference < 0) begin
      aweigh_tb.scoreboard.fail("bench: the load without a reset did not drain within 20000 cycles");
      return;
    end

    // The same load with a core reset inside it
    backlog_sent = '{0, 0};
    retries = aweigh_tb.scoreboard.retries;
    backlog_load(2000);
    backlog_reset = -1;
    backlog_flush = -1;
    backlog_flush_end = -1;
    backlog_quiet_drops = -1;
    fork
      core_reset_alone(6);
    join_none
    backlog_load(2006);
    stop = aweigh_tb.scoreboard.cycle;
    backlog_drain(BACKLOG_RUN_LIMIT - (stop - start), drain);
    $display("with a core reset: %0d and %0d new requests on req0 and req1 in 4006 cycles, %0d RETRYs",
             backlog_sent[0], backlog_sent[1], aweigh_tb.scoreboard.retries - retries);
    $display("with a core reset: first FLUSH flit %0d cycles after the reset, %0d requests dropped at the ingress before it and %0d in all, %0d given up at FLUSH and sent again after the flush ack, %0d WBs sent at FLUSH",
             backlog_flush - backlog_reset, backlog_quiet_drops, aweigh_tb.scoreboard.gate_drops - backlog_drops_before,
             aweigh_tb.cores.flush_resends, aweigh_tb.cores.flush_writebacks);
    if (backlog_flush_end >= 0)
      $display("with a core reset: the flush ends %0d cycles after the reset, %0d cycles after the load stopped",
               backlog_flush_end - backlog_reset, backlog_flush_end - stop);
    if (drain < 0) begin
      aweigh_tb.scoreboard.fail($sformatf("after a core reset under load %0d requests are still open %0d cycles after the load stopped (%0d of 256 flush acks), against %0d cycles without a reset",
                                          aweigh_tb.scoreboard.outstanding, aweigh_tb.scoreboard.cycle - stop,
                                          aweigh_tb.cores.flush_acks_sent, reference));
      return;
    end
    $display("with a core reset: drained %0d cycles after the load stopped, without a reset %0d", drain, reference);
    if (drain > BACKLOG_DRAIN_LIMIT)
      aweigh_tb.scoreboard.fail($sformatf("after a core reset under load the open requests took %0d cycles to drain, limit %0d, against %0d cycles without a reset",
                                          drain, BACKLOG_DRAIN_LIMIT, reference));

    late = aweigh_tb.cores.late_acks;
    old_responses = aweigh_tb.fabric.old_epoch_taken;
    final_checks((old_responses > 255 ? 255 : old_responses) << 16 | (late > 255 ? 255 : late), 32'h00ff_ffff);
    cycle_limit = 40000;
  endtask

  // NAMED READER IN A FULL SET
  // Set 33 of bank 2 holds fifteen lines, each read by one core, so one way
  // is free. Core Q's RDS of line X takes that way, and the fabric keeps its
  // READ. Core R, of another segment, sends RDS of X, and core W, on R's
  // request channel, RDX of X a given gap later; both wait behind the miss.
  // The READ is answered a given delay after W's RDX. The final update may
  // name R in a grouped grant, but R's segment has no entry of X and the set
  // no free way. On R's channel X must go to R before W. Every core then
  // gives up its lines, so each run starts from the same fifteen lines.
  function automatic string named_core(int core, int names [3]);
    if (core == names[0]) return "Q";
    if (core == names[1]) return "R";
    if (core == names[2]) return "W";
    return $sformatf("%0d", core);
  endfunction

  task automatic named_reader_full_set(int set, int gap, int delay, output bit wrong);
    int holders [$];
    int lines [$];
    int owners [$];
    int names [3];
    int x;
    int reads;
    int flits;
    int start;
    int from;
    int reader_grant;
    int writer_grant;
    string order;
    names[0] = core_of(2, 9);
    names[1] = core_of(5, 9);
    names[2] = core_of(7, 9);
    for (int i = 0; i < WAYS - 1; i++) begin
      holders.push_back(core_of(i, 4));
      lines.push_back(line(2, set, 1 + i));
    end
    x = line(2, set, WAYS);
    wrong = 0;
    from = event_line.size();
    foreach (holders[i]) request(holders[i], RDS, lines[i], holders[i] / SEG_CORES % 2);
    wait_idle();

    // Q's miss takes the free way
    flits = invalidations(lines);
    reads = aweigh_tb.fabric.read_count[x];
    aweigh_tb.fabric.hold_line = x;
    request(names[0], RDS, x, names[0] / SEG_CORES % 2);
    start = aweigh_tb.scoreboard.cycle;
    while (aweigh_tb.fabric.read_count[x] == reads) begin
      if (aweigh_tb.scoreboard.cycle - start > 500) begin
        aweigh_tb.scoreboard.fail($sformatf("bench: no READ for line %0d", x));
        return;
      end
      cycles(1);
    end
    cycles(10);
    if (invalidations(lines) != flits)
      aweigh_tb.scoreboard.fail($sformatf("bench: the miss of line %0d evicted a line of set %0d, which was meant to have a free way",
                                          x, set));

    // R, W and the READ's answer, at cycles counted from R's RDS
    for (int t = 0; t <= gap + delay; t++) begin
      if (t == 0) request(names[1], RDS, x, names[1] / SEG_CORES % 2);
      if (t == gap) request(names[2], RDX, x, names[2] / SEG_CORES % 2);
      if (t == gap + delay) aweigh_tb.fabric.hold_line = -1;
      cycles(1);
    end
    wait_idle();

    // Messages of X in the order they left the slice
    order = "";
    reader_grant = -1;
    writer_grant = -1;
    for (int i = from; i < event_line.size(); i++) begin
      if (event_line[i] != x || event_kind[i] == EVENT_READ || event_kind[i] == EVENT_WRITE) continue;
      order = $sformatf("%s%s%s %s", order, order == "" ? "" : ", ",
                        event_kind[i] >= EVENT_INV ? invalidation_name(event_kind[i] - EVENT_INV) : response_name(event_kind[i]),
                        named_core(event_core[i], names));
      if (event_core[i] == names[1] && event_kind[i] == int'(RSP_GNT_S) && reader_grant < 0) reader_grant = i;
      if (event_core[i] == names[2] && event_kind[i] == int'(RSP_GNT_X) && writer_grant < 0) writer_grant = i;
    end
    wrong = reader_grant < 0 || writer_grant < 0 || writer_grant < reader_grant;
    $display("gap %0d delay %0d: %s%s", gap, delay, order, wrong ? " OUT OF ORDER" : "");

    // Every core gives up its lines
    owners = holders;
    foreach (names[i]) owners.push_back(names[i]);
    lines.push_back(x);
    foreach (owners[c])
      foreach (lines[l]) begin
        if (aweigh_tb.cores.state[owners[c] * LINES + lines[l]] == aweigh_tb.cores.MODIFIED)
          request(owners[c], WB, lines[l], owners[c] / SEG_CORES % 2);
        else if (aweigh_tb.cores.state[owners[c] * LINES + lines[l]] == aweigh_tb.cores.SHARED)
          request(owners[c], EVS, lines[l], owners[c] / SEG_CORES % 2);
      end
    wait_idle();
  endtask

  task automatic run_named_reader_full_set();
    int delays [3];
    string failed;
    int count;
    int runs;
    fail_grace = 400000;
    cycle_limit = 400000;
    aweigh_tb.fabric.latency_min = 0;
    aweigh_tb.fabric.latency_max = 0;
    delays[0] = 2;
    delays[1] = 10;
    delays[2] = 30;
    wait_ready();
    watch(line(2, 33, WAYS));
    failed = "";
    count = 0;
    runs = 0;
    foreach (delays[d]) begin
      int gaps [$];
      for (int gap = 1; gap <= 21; gap += sampled_sweep ? 5 : 1) begin
        bit wrong;
        named_reader_full_set(33, gap, delays[d], wrong);
        if (wrong) gaps.push_back(gap);
        runs++;
      end
      $display("delay %0d: W granted ahead of R at gaps %s", delays[d], gaps.size() == 0 ? "none" : core_list(gaps));
      count += gaps.size();
      if (gaps.size() != 0) failed = $sformatf("%s%sdelay %0d at gaps %s", failed, failed == "" ? "" : "; ", delays[d],
                                               core_list(gaps));
    end
    $display("runs with W granted ahead of R: %0d of %0d", count, runs);
    if (failed != "")
      aweigh_tb.scoreboard.fail($sformatf("RDS of a line whose set has no free way granted after a later RDX of its channel in %0d of %0d runs (%s)",
                                          count, runs, failed));
    final_checks();
    cycle_limit = 40000;
  endtask

  // HIGH ENTRIES
  // Misses whose READs the fabric keeps (hold_all set by the caller) take a
  // bank's lowest entries, one set each from first_set on, so that the next
  // request of the bank gets the entry after them.
  task automatic hold_entries(int bank, int count, int first_set, int segment, output int lines [$]);
    int retries;
    lines.delete();
    retries = aweigh_tb.scoreboard.retries;
    for (int i = 0; i < count; i++) begin
      lines.push_back(line(bank, first_set + i, 1));
      request(core_of(segment, i), RDS, lines[i]);
    end
    cycles(100);
    foreach (lines[i])
      if (aweigh_tb.scoreboard.pending_op(core_of(segment, i), lines[i]) < 0 || aweigh_tb.scoreboard.retries != retries)
        aweigh_tb.scoreboard.fail($sformatf("bench: the miss of line %0d holds no entry of bank %0d", lines[i], bank));
  endtask

  task automatic release_entries(int segment, int lines [$]);
    foreach (lines[i]) wait_answer(core_of(segment, i), lines[i], 1000);
  endtask

  // Transaction number of the first fabric READ of a watched line since event "from"
  function automatic int read_entry(int index, int from);
    for (int i = from; i < event_line.size(); i++)
      if (event_line[i] == index && event_kind[i] == EVENT_READ) return event_txn[i];
    return -1;
  endfunction

  // An evicting request in a high entry whose EVDONE pass finds no way: way 1
  // of the set is busy with the caller's miss and way 0, the victim's, is
  // disabled before the victim's ack goes, so the request waits for the bank.
  task automatic evict_then_wait(int bank, int core, int y, int v);
    int flits;
    int start;
    aweigh_tb.cores.hold_acks = 1;
    flits = invalidations('{v});
    request(core, RDX, y);
    start = aweigh_tb.scoreboard.cycle;
    while (invalidations('{v}) == flits && aweigh_tb.scoreboard.cycle - start < 500) cycles(1);
    if (invalidations('{v}) == flits)
      aweigh_tb.scoreboard.fail($sformatf("bench: the RDX of core %0d on line %0d evicted nothing", core, y));
    write_register(bank, int'(REG_WAY_DISABLE), 32'hfffd, 32'hfffd, 32'hffff);
  endtask

  // GRANT PAST A FREED WAITER OF THE BANK
  // Banks 0 and 2 keep ways 0 and 1. In set 40 of bank 0, line V, read by
  // core C, sits in way 0. Core P's RDS of line X misses into way 1 and entry
  // 0, and the fabric keeps its READ to the end. Thirteen kept misses take
  // entries 1 to 13, so core W's RDX of line Y, of the same set, takes entry
  // 14 and evicts V; its EVDONE pass finds no way, and W waits for the bank.
  // Core R, in P's segment, then sends RDS of X and waits behind P's miss,
  // W's entry still queued. Way 0 comes back, a miss of another set replays
  // W, and W's miss ends, which frees entry 14. In bank 2 a request in entry
  // 14 evicts and its EVDONE pass defers it behind a writeback whose WRITE
  // the fabric keeps, so that an entry of the same number waits in another
  // bank. P's READ then comes back: no RDX waits for bank 0, so its final
  // update must grant R with the READ's version.
  task automatic run_grant_past_freed_waiter();
    int requester;
    int reader;
    int writer;
    int holder;
    int owner;
    int sharer;
    int evicter;
    int x;
    int y;
    int v;
    int x2;
    int v2;
    int other;
    int fills [$];
    int flits;
    int start;
    int from;
    int unsigned data;
    requester = core_of(2, 1);
    reader = core_of(2, 5);
    writer = core_of(5, 3);
    holder = core_of(3, 3);
    owner = core_of(1, 4);
    sharer = core_of(3, 4);
    evicter = core_of(7, 4);
    wait_ready();
    x = line(0, 40, 1);
    v = line(0, 40, 2);
    y = line(0, 40, 3);
    x2 = line(2, 40, 1);
    v2 = line(2, 40, 2);
    other = line(0, 90, 1);
    watch(x);
    watch(y);
    watch(x2);
    write_register(0, int'(REG_WAY_DISABLE), 32'hfffe, 32'hfffe, 32'hffff);
    write_register(2, int'(REG_WAY_DISABLE), 32'hfffc, 32'hfffc, 32'hffff);
    request(holder, RDS, v);
    request(owner, RDX, x2);
    request(sharer, RDS, v2);
    wait_idle();
    write_register(0, int'(REG_WAY_DISABLE), 32'hfffc, 32'hfffc, 32'hffff);
    from = event_line.size();

    // P's miss in entry 0
    aweigh_tb.fabric.hold_line = x;
    request(requester, RDS, x);
    start = aweigh_tb.scoreboard.cycle;
    while (aweigh_tb.fabric.read_count[x] == 0 && aweigh_tb.scoreboard.cycle - start < 500) cycles(1);
    if (read_entry(x, from) != 0)
      aweigh_tb.scoreboard.fail($sformatf("bench: the READ of line %0d came from entry %0d, not 0", x, read_entry(x, from)));

    // W in entry 14 waits for the bank
    aweigh_tb.fabric.hold_all = 1;
    hold_entries(0, 13, 60, 9, fills);
    evict_then_wait(0, writer, y, v);
    aweigh_tb.fabric.hold_all = 0;
    release_entries(9, fills);
    aweigh_tb.cores.hold_acks = 0;
    cycles(100);
    if (aweigh_tb.scoreboard.pending_op(writer, y) < 0)
      aweigh_tb.scoreboard.fail($sformatf("bench: the RDX of core %0d on line %0d did not wait for the bank", writer, y));

    // R behind P's miss
    request(reader, RDS, x);
    cycles(40);
    if (aweigh_tb.scoreboard.pending_op(reader, x) < 0)
      aweigh_tb.scoreboard.fail($sformatf("bench: the RDS of core %0d on line %0d did not wait", reader, x));

    // W's replay and miss
    write_register(0, int'(REG_WAY_DISABLE), 32'hfffc, 32'hfffc, 32'hffff);
    request(core_of(11, 3), RDS, other);
    wait_answer(core_of(11, 3), other, 1000);
    wait_answer(writer, y, 1000);
    if (read_entry(y, from) != 14)
      aweigh_tb.scoreboard.fail($sformatf("bench: the READ of line %0d came from entry %0d, not 14", y, read_entry(y, from)));

    // A request of bank 2 deferred in entry 14
    aweigh_tb.fabric.hold_all = 1;
    hold_entries(2, 14, 60, 9, fills);
    aweigh_tb.cores.hold_acks = 1;
    flits = invalidations('{v2});
    request(evicter, RDS, x2);
    start = aweigh_tb.scoreboard.cycle;
    while (invalidations('{v2}) == flits && aweigh_tb.scoreboard.cycle - start < 500) cycles(1);
    if (invalidations('{v2}) == flits)
      aweigh_tb.scoreboard.fail($sformatf("bench: the RDS of core %0d on line %0d evicted nothing", evicter, x2));
    aweigh_tb.fabric.hold_all = 0;
    release_entries(9, fills);
    aweigh_tb.fabric.hold_all = 1;
    request(owner, WB, x2);
    cycles(40);
    aweigh_tb.cores.hold_acks = 0;
    cycles(100);
    if (aweigh_tb.scoreboard.pending_op(evicter, x2) < 0)
      aweigh_tb.scoreboard.fail($sformatf("bench: the RDS of core %0d on line %0d was answered before the WRITE", evicter, x2));

    // P's READ goes, the WRITE of bank 2 stays
    aweigh_tb.fabric.hold_line = x2;
    aweigh_tb.fabric.hold_all = 0;
    wait_answer(requester, x, 1000);
    wait_answer(reader, x, 1000);
    cycles(4);
    data = 0;
    for (int i = from; i < event_line.size(); i++)
      if (event_line[i] == x && event_core[i] == reader && event_kind[i] == int'(RSP_GNT_S)) data = event_data[i];
    $display("core %0d granted line %0d with data %h, the READ's version %h", reader, x, data,
             aweigh_tb.fabric.read_delivered[x]);
    if (data != aweigh_tb.fabric.read_delivered[x])
      aweigh_tb.scoreboard.fail($sformatf("core %0d, waiting behind the miss of line %0d with no RDX waiting in its bank, was granted with data %h, not the READ's version %h, so the final update did not grant it",
                                          reader, x, data, aweigh_tb.fabric.read_delivered[x]));

    aweigh_tb.fabric.hold_line = -1;
    wait_answer(evicter, x2, 1000);
    if (read_entry(x2, from) != 46)
      aweigh_tb.scoreboard.fail($sformatf("bench: the READ of line %0d came from entry %0d, not 46", x2, read_entry(x2, from)));
    write_register(0, int'(REG_WAY_DISABLE), 32'h0, 32'h0, 32'hffff);
    write_register(2, int'(REG_WAY_DISABLE), 32'h0, 32'h0, 32'hffff);
    final_checks();
  endtask

  // HIGH ENTRY REPLAYED FROM THE BANK'S LIST
  // Bank 3 keeps ways 0 and 1. In set 40, line V, read by core C, sits in way
  // 0, and core M's RDS of line Z misses into way 1 and entry 0. Ten more
  // misses take entries 1 to 10, all with their READs kept, so core W's RDX
  // of line Y, of the same set, takes entry 11 and evicts V, and its EVDONE
  // pass finds no way, so that W waits for the bank. The spare rule answers
  // a request in entries 10 to 14 RETRY when it would wait at its first
  // pass, so only an EVDONE pass parks one there. Way 0 then comes back and
  // the misses end, which replays the bank's list: W must be answered.
  task automatic run_high_entry_waiter_replayed();
    int holder;
    int taker;
    int writer;
    int z;
    int y;
    int v;
    int fills [$];
    int from;
    holder = core_of(3, 7);
    taker = core_of(4, 7);
    writer = core_of(6, 7);
    wait_ready();
    z = line(3, 40, 1);
    v = line(3, 40, 2);
    y = line(3, 40, 3);
    watch(y);
    write_register(3, int'(REG_WAY_DISABLE), 32'hfffe, 32'hfffe, 32'hffff);
    request(holder, RDS, v);
    wait_idle();
    write_register(3, int'(REG_WAY_DISABLE), 32'hfffc, 32'hfffc, 32'hffff);
    from = event_line.size();

    // Entries 0 to 10, then W's eviction
    aweigh_tb.fabric.hold_all = 1;
    request(taker, RDS, z);
    cycles(20);
    hold_entries(3, 10, 60, 9, fills);
    evict_then_wait(3, writer, y, v);
    aweigh_tb.cores.hold_acks = 0;
    cycles(100);
    if (aweigh_tb.scoreboard.pending_op(writer, y) < 0)
      aweigh_tb.scoreboard.fail($sformatf("bench: the RDX of core %0d on line %0d did not wait for the bank", writer, y));

    // The misses end and W is replayed
    write_register(3, int'(REG_WAY_DISABLE), 32'hfffc, 32'hfffc, 32'hffff);
    aweigh_tb.fabric.hold_all = 0;
    wait_answer(taker, z, 1000);
    release_entries(9, fills);
    wait_answer(writer, y, 1000);
    if (read_entry(y, from) != 59)
      aweigh_tb.scoreboard.fail($sformatf("bench: the READ of line %0d came from entry %0d, not 59", y, read_entry(y, from)));
    write_register(3, int'(REG_WAY_DISABLE), 32'h0, 32'h0, 32'hffff);
    final_checks();
  endtask

  // RECOUNT AFTER A KEPT DEFERRAL
  // Bank 1 keeps ways 0 and 1. Set 50 holds line X, owned by core O, and line
  // V, read by core C; set 51 holds line Y, read by core S, and line Z, owned
  // by core Q. Eleven kept misses take entries 0 to 10, so core E's RDS of X
  // takes entry 11 and evicts V, its ack kept. Core R's RDS of Z recalls it,
  // its ack kept too, and core P's RDS of Y then waits for the bank, as its
  // only candidate way is busy. Core W's RDX of X waits behind E, and O sends
  // WB X with the WRITE kept. V's ack goes: the EVDONE pass defers E behind
  // the WB, and E takes W's place behind P in the bank's list, where P waits
  // again at every replay while Z's ack is kept. The WRITE is answered with the error bit, so the
  // final update writes X back as O's and counts E, and O's WB sent again
  // ends with a second final update of X in the same way before E is
  // replayed. Once Z's ack goes, P, E and W must be answered, and then a read
  // of set 50 in the idle slice must be answered at once: E may be counted
  // in the set only once.
  task automatic run_recount_after_kept_deferral();
    int owner;
    int holder;
    int sharer;
    int recalled;
    int recaller;
    int parked;
    int evicter;
    int writer;
    int late;
    int x;
    int v;
    int y;
    int z;
    int fresh;
    int fills [$];
    int flits;
    int start;
    int from;
    int writes;
    int resent;
    owner = core_of(1, 2);
    holder = core_of(3, 2);
    sharer = core_of(4, 2);
    recalled = core_of(6, 2);
    recaller = core_of(6, 3);
    parked = core_of(8, 2);
    evicter = core_of(10, 2);
    writer = core_of(11, 2);
    late = core_of(13, 2);
    wait_ready();
    aweigh_tb.scoreboard.error_allowed = 1;
    write_register(1, int'(REG_WAY_DISABLE), 32'hfffc, 32'hfffc, 32'hffff);
    x = line(1, 50, 1);
    v = line(1, 50, 2);
    fresh = line(1, 50, 3);
    y = line(1, 51, 1);
    z = line(1, 51, 2);
    watch(x);
    watch(y);
    request(owner, RDX, x);
    request(holder, RDS, v);
    request(sharer, RDS, y);
    request(recalled, RDX, z);
    wait_idle();
    from = event_line.size();

    // Entries 0 to 10, then E's eviction of V
    aweigh_tb.fabric.hold_all = 1;
    hold_entries(1, 11, 60, 12, fills);
    aweigh_tb.cores.hold_acks = 1;
    flits = invalidations('{v});
    request(evicter, RDS, x, 1);
    start = aweigh_tb.scoreboard.cycle;
    while (invalidations('{v}) == flits && aweigh_tb.scoreboard.cycle - start < 500) cycles(1);
    if (invalidations('{v}) == flits)
      aweigh_tb.scoreboard.fail($sformatf("bench: the RDS of core %0d on line %0d evicted nothing", evicter, x));
    aweigh_tb.fabric.hold_all = 0;
    release_entries(12, fills);

    // R's recall of Z, then P and W wait for the bank
    flits = invalidations('{z});
    request(recaller, RDS, z);
    start = aweigh_tb.scoreboard.cycle;
    while (invalidations('{z}) == flits && aweigh_tb.scoreboard.cycle - start < 500) cycles(1);
    if (invalidations('{z}) == flits)
      aweigh_tb.scoreboard.fail($sformatf("bench: the RDS of core %0d on line %0d recalled nothing", recaller, z));
    request(parked, RDS, y);
    cycles(40);
    request(writer, RDX, x, 1);
    cycles(40);
    if (aweigh_tb.scoreboard.pending_op(parked, y) < 0 || aweigh_tb.scoreboard.pending_op(writer, x) < 0)
      aweigh_tb.scoreboard.fail($sformatf("bench: core %0d on line %0d or core %0d on line %0d did not wait",
                                          parked, y, writer, x));

    // O's WB with its WRITE kept, then V's ack
    writes = aweigh_tb.fabric.writes;
    aweigh_tb.fabric.hold_line = x;
    request(owner, WB, x);
    wait_write(owner, writes + 1);
    aweigh_tb.cores.hold_ack_line = z;
    aweigh_tb.cores.hold_acks = 0;
    cycles(100);

    // The WRITE fails and O sends its WB again
    resent = aweigh_tb.cores.writebacks_resent;
    aweigh_tb.fabric.write_error_line = x;
    aweigh_tb.fabric.hold_line = -1;
    wait_writeback_error($sformatf("core %0d", owner), resent);
    start = aweigh_tb.scoreboard.cycle;
    while (aweigh_tb.cores.writeback[owner * LINES + x] && aweigh_tb.scoreboard.cycle - start < 500) cycles(1);
    if (aweigh_tb.cores.writeback[owner * LINES + x])
      aweigh_tb.scoreboard.fail($sformatf("bench: no WB_ACK to core %0d on line %0d", owner, x));
    cycles(20);
    if (aweigh_tb.scoreboard.pending_op(evicter, x) < 0)
      aweigh_tb.scoreboard.fail($sformatf("bench: core %0d was answered on line %0d before its second final update",
                                          evicter, x));

    // Z's ack: P, E and W in turn
    aweigh_tb.cores.hold_ack_line = -1;
    wait_answer(parked, y, 1000);
    wait_answer(evicter, x, 1000);
    wait_answer(writer, x, 1000);
    if (read_entry(x, from) != 27)
      aweigh_tb.scoreboard.fail($sformatf("bench: the READ of line %0d came from entry %0d, not 27", x, read_entry(x, from)));
    wait_idle();

    // A read of set 50 in the idle slice
    request(late, RDS, fresh);
    wait_answer(late, fresh, 400);

    clear_fabric_error();
    write_register(1, int'(REG_WAY_DISABLE), 32'h0, 32'h0, 32'hffff);
    final_checks();
  endtask

  // CASE GROUPS
  // A group runs its cases one after another in one simulation. Every case
  // after the first starts as it would alone: the slice is reset twice, both
  // domains at once, the first time to flush what the cores still hold and
  // the second from caches that hold nothing, and the bench's knobs, counts
  // and line watch are back at their starting values.
  string current_case = "";
  int    case_start = 0;

  function automatic void group_cases(string name, ref string cases [$]);
    cases.delete();
    case (name)
      "cases_resets": begin
        cases.push_back("fabric_reset_resend");
        cases.push_back("l3_overlapping_resets");
        cases.push_back("l4_caught_write_core_reset");
        cases.push_back("l4_plain_wb_core_reset");
        cases.push_back("flush_under_full_places");
        cases.push_back("flush_wb_after_newer_owner");
        cases.push_back("read_held_at_core_reset");
        cases.push_back("backlog_after_core_reset");
      end
      "cases_errors": begin
        cases.push_back("wb_err_owner");
        cases.push_back("l1_write_error_owner");
        cases.push_back("l2_evict_write_error");
      end
      "cases_order": begin
        cases.push_back("park_order");
        cases.push_back("l9_new_request_overtakes");
        cases.push_back("l9_replay_waits_again");
        cases.push_back("l10_no_candidate_way");
        cases.push_back("grant_in_owner_segment");
        cases.push_back("deferred_read_behind_eviction");
        cases.push_back("waiter_before_new_rdx");
        cases.push_back("grouped_grant_oldest_readers");
        cases.push_back("head_replay_behind_update");
        cases.push_back("older_line_waiter");
        cases.push_back("grant_behind_older_rdx");
        cases.push_back("grant_behind_deferred_head");
        cases.push_back("deferred_during_final_pass");
        cases.push_back("named_reader_full_set");
        cases.push_back("evdone_deferral_granted");
        cases.push_back("rdx_behind_evicting_read");
        cases.push_back("rdx_behind_evdone_deferral");
        cases.push_back("evdone_deferral_victim_reader");
        cases.push_back("recount_after_kept_deferral");
        cases.push_back("grant_past_freed_waiter");
        cases.push_back("high_entry_waiter_replayed");
      end
      default: cases.push_back(name);
    endcase
  endfunction

  task automatic reset_both_domains();
    @(negedge aweigh_tb.core_clk);
    #(0.3);
    aweigh_tb.core_rst_n = 0;
    aweigh_tb.fabric_rst_n = 0;
    aweigh_tb.refmodel.epoch = 0;
    repeat (8) @(negedge aweigh_tb.fabric_clk);
    #(0.3);
    aweigh_tb.core_rst_n = 1;
    aweigh_tb.fabric_rst_n = 1;
  endtask

  task automatic restart();
    traffic_on = 0;
    wait_idle();
    aweigh_tb.cores.default_knobs();
    aweigh_tb.router.default_knobs();
    aweigh_tb.fabric.default_knobs();
    aweigh_tb.scoreboard.default_knobs();
    reset_both_domains();
    cycles(2);
    wait_ready();
    wait_idle();
    reset_both_domains();

    // Bench state of the case before
    fail_grace = 2;
    pool_lines.delete();
    pool_cores.delete();
    pool_rate = 0;
    pool_queue = 6;
    pool_reads_only = 0;
    pool_config = 0;
    watched.delete();
    event_line.delete();
    event_kind.delete();
    event_core.delete();
    event_txn.delete();
    event_data.delete();
    event_cycle.delete();
    aweigh_tb.fabric.clear_counts();
    for (int t = 0; t < TXNS; t++) aweigh_tb.cores.inv_segments[t] = '0;
    cycles(2);
  endtask

  task automatic run_case(string name);
    case (name)
      "workload":     run_workload();
      "latency":      run_latency();
      "random":       run_random();
      "directed":     run_directed();
      "config":       run_config();
      "core_reset":   run_core_reset();
      "fabric_reset": run_fabric_reset();
      "fabric_reset_resend": run_fabric_reset_resend();
      "l1_write_error_owner": run_l1_write_error_owner();
      "l2_evict_write_error": run_l2_evict_write_error();
      "l3_overlapping_resets": run_l3_overlapping_resets();
      "l4_caught_write_core_reset": core_reset_with_writeback_open(1);
      "l4_plain_wb_core_reset": core_reset_with_writeback_open(0);
      "l9_new_request_overtakes": run_l9_new_request_overtakes();
      "l9_replay_waits_again": run_l9_replay_waits_again();
      "l10_no_candidate_way": run_l10_no_candidate_way();
      "grant_in_owner_segment": run_grant_in_owner_segment();
      "deferred_read_behind_eviction": run_deferred_read_behind_eviction();
      "flush_under_full_places": run_flush_under_full_places();
      "flush_wb_after_newer_owner": run_flush_wb_after_newer_owner();
      "read_held_at_core_reset": run_read_held_at_core_reset();
      "waiter_before_new_rdx": run_waiter_before_new_rdx();
      "head_replay_behind_update": run_head_replay_behind_update();
      "older_line_waiter": run_older_line_waiter();
      "grouped_grant_oldest_readers": run_grouped_grant_oldest_readers();
      "deferred_during_final_pass": run_deferred_during_final_pass();
      "grant_behind_older_rdx": run_grant_behind_older_rdx();
      "grant_behind_deferred_head": run_grant_behind_deferred_head();
      "evdone_deferral_granted": run_evdone_deferral_granted();
      "rdx_behind_evicting_read": run_rdx_behind_evicting_read();
      "evdone_deferral_victim_reader": run_evdone_deferral_victim_reader();
      "rdx_behind_evdone_deferral": run_rdx_behind_evdone_deferral();
      "backlog_after_core_reset": run_backlog_after_core_reset();
      "named_reader_full_set": run_named_reader_full_set();
      "grant_past_freed_waiter": run_grant_past_freed_waiter();
      "high_entry_waiter_replayed": run_high_entry_waiter_replayed();
      "recount_after_kept_deferral": run_recount_after_kept_deferral();
      "fill":         run_fill();
      "park_order":   run_park_order();
      "wb_err_owner": run_wb_err_owner();
      default:        aweigh_tb.scoreboard.fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // DISPATCH
  task automatic run(string name);
    string cases [$];
    int seed;
    group_cases(name, cases);
    sampled_sweep = cases.size() > 1;
    pool_rate = 0;
    pool_reads_only = 0;
    pool_config = 0;
    traffic_on = 0;
    fork
      traffic();
    join_none
    cycles(2);
    aweigh_tb.router.checks_on = 1;
    aweigh_tb.fabric.checks_on = 1;
    foreach (cases[i]) begin
      // Each case draws from the run's seed, as it would alone.
      if (i > 0) begin
        restart();
        if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
      end
      current_case = cases[i];
      case_start = aweigh_tb.scoreboard.cycle;
      if (cases.size() > 1) $display("%0d case %s", case_start, cases[i]);
      run_case(cases[i]);
      if (cases.size() > 1) $display("%0d case %s took %0d cycles", aweigh_tb.scoreboard.cycle, cases[i],
                                     aweigh_tb.scoreboard.cycle - case_start);
    end
  endtask

endmodule
