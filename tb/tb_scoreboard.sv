module tb_scoreboard;
  timeunit 1ns;
  timeprecision 1ps;
  import dir_pkg::*;

  localparam int LINES = 1344;

  // VERDICT
  bit    failed;
  string reason;
  int    error_count;

  // OUTSTANDING REQUESTS
  byte unsigned pending [CORES*LINES];  // op + 1, zero when none
  int           sent_cycle [CORES*LINES];
  int           outstanding;
  bit           config_pending [CORES];
  int           config_sent [CORES];
  logic [31:0]  config_expect [CORES];
  logic [31:0]  config_mask [CORES];
  logic [31:0]  config_value [CORES];
  bit           config_done [CORES];

  // INGRESS GATE
  // The slice drops each request of a core until that core's FLUSH_OPEN has
  // come after the first FLUSH flit. The bench keeps the same bits, one per
  // core index on each request channel, and numbers every request, so that a
  // request the core has already given up is told from the one sent again.
  bit           gate [2][128];
  int           serial [CORES*LINES];
  bit           dropped [CORES*LINES];    // reached the slice while its bit was clear
  int           config_serial [CORES];
  bit           config_dropped [CORES];
  int           next_serial;
  int           opens_sent [CORES];
  int           gate_drops;               // requests that met a clear bit, given up or not

  // RULES OF THE CURRENT PHASE
  bit retry_allowed;
  bit error_allowed;
  bit flush_phase;

  // COUNTS
  int cycle;
  int answered;
  int retries;
  int errors;
  int grants;
  int window_answered;
  bit window_open;
  int last_latency;
  int max_latency;
  int last_answer_cycle;

  initial begin
    failed = 0;
    reason = "";
    error_count = 0;
    for (int i = 0; i < CORES*LINES; i++) begin
      pending[i] = 0;
      sent_cycle[i] = 0;
    end
    for (int i = 0; i < CORES*LINES; i++) begin
      serial[i] = 0;
      dropped[i] = 0;
    end
    for (int c = 0; c < CORES; c++) begin
      config_serial[c] = 0;
      config_dropped[c] = 0;
      opens_sent[c] = 0;
    end
    next_serial = 0;
    gate_drops = 0;
    close_gates();
    for (int c = 0; c < CORES; c++) begin
      config_pending[c] = 0;
      config_sent[c] = 0;
      config_expect[c] = '0;
      config_mask[c] = '0;
      config_value[c] = '0;
      config_done[c] = 0;
    end
    outstanding = 0;
    default_knobs();
    flush_phase = 0;
    cycle = 0;
    answered = 0;
    retries = 0;
    errors = 0;
    grants = 0;
    window_answered = 0;
    window_open = 0;
    last_latency = 0;
    max_latency = 0;
    last_answer_cycle = 0;
  end

  function automatic void default_knobs();
    retry_allowed = 1;
    error_allowed = 0;
  endfunction

  function automatic void fail(string text);
    error_count++;
    if (error_count <= 10) $display("ERROR cycle %0d: %s", cycle, text);
    if (!failed) begin
      failed = 1;
      reason = text;
    end
  endfunction

  function automatic int pending_op(int core, int index);
    if (index < 0) return -1;
    return int'(pending[core*LINES + index]) - 1;
  endfunction

  function automatic int open_request(int core, int index, int op);
    if (pending[core*LINES + index] != 0) fail($sformatf("core %0d has two requests on line %0d", core, index));
    pending[core*LINES + index] = byte'(op + 1);
    sent_cycle[core*LINES + index] = -1;
    dropped[core*LINES + index] = 0;
    next_serial++;
    serial[core*LINES + index] = next_serial;
    outstanding++;
    return next_serial;
  endfunction

  function automatic int open_config(int core, logic [31:0] expect_value, logic [31:0] mask);
    if (config_pending[core]) fail($sformatf("core %0d has two configuration requests", core));
    config_pending[core] = 1;
    config_sent[core] = -1;
    config_dropped[core] = 0;
    config_expect[core] = expect_value;
    config_mask[core] = mask;
    config_done[core] = 0;
    next_serial++;
    config_serial[core] = next_serial;
    outstanding++;
    return next_serial;
  endfunction

  // The core gives up a request at FLUSH, and sends it again later.
  function automatic void forget(int core, int index);
    pending[core*LINES + index] = 0;
    dropped[core*LINES + index] = 0;
    outstanding--;
  endfunction

  function automatic void forget_config(int core);
    config_pending[core] = 0;
    config_dropped[core] = 0;
    outstanding--;
  endfunction

  // GATE
  function automatic int gate_index(int core);
    return ((core >> 5) << 4) | (core & 15);
  endfunction

  function automatic void close_gates();
    for (int ch = 0; ch < 2; ch++)
      for (int i = 0; i < 128; i++) gate[ch][i] = 0;
  endfunction

  function automatic bit gate_open(int channel, int core);
    return !aweigh_tb.cores.flush_open || gate[channel][gate_index(core)];
  endfunction

  // The router calls this when the flit is presented to the slice. A
  // FLUSH_OPEN that comes before the first FLUSH flit is a stale one and
  // opens nothing. A request that a core has given up changes nothing here.
  function automatic void request_sent(int core, int index, int number, int channel, int op);
    if (op == aweigh_tb.cores.FLUSH_OPEN) begin
      if (aweigh_tb.cores.flush_open && aweigh_tb.cores.flush_flits != 0) gate[channel][gate_index(core)] = 1;
      return;
    end
    if (!gate_open(channel, core)) gate_drops++;
    if (index < 0) begin
      if (number != config_serial[core]) return;
      config_sent[core] = cycle;
      config_dropped[core] = !gate_open(channel, core);
    end else begin
      if (number != serial[core*LINES + index]) return;
      sent_cycle[core*LINES + index] = cycle;
      dropped[core*LINES + index] = !gate_open(channel, core);
    end
  endfunction

  // Requests inside the slice are lost at a core reset. Those still in the
  // router queues are sent afterwards and stay open.
  function automatic void drop_sent();
    for (int i = 0; i < CORES*LINES; i++) begin
      if (pending[i] != 0 && sent_cycle[i] >= 0) begin
        pending[i] = 0;
        outstanding--;
      end
    end
    for (int c = 0; c < CORES; c++) begin
      if (config_pending[c] && config_sent[c] >= 0) begin
        config_pending[c] = 0;
        outstanding--;
      end
    end
  endfunction

  // RESPONSE CHECKS
  // Returns the op of the matched request, or -1 when none matched.
  function automatic int check_response(int channel, logic [FLIT_W-1:0] flit);
    int kind;
    int core;
    int index;
    int op;
    logic [LINE_W-1:0] addr;
    logic [DATA_W-1:0] data;
    kind = int'(flit[RS_TYPE_LSB +: 4]);
    core = int'(flit[RS_CORE_LSB +: CORE_W]);
    addr = flit[RS_LINE_LSB +: LINE_W];
    data = flit[RS_DATA_LSB +: DATA_W];
    if (flit[9:0] != '0) fail($sformatf("response with reserved bits set: %h", flit));
    if (channel != int'(flit[RS_CORE_LSB + 4])) fail($sformatf("response to core %0d on rsp%0d", core, channel));
    answered++;
    last_answer_cycle = cycle;
    if (window_open) window_answered++;

    if (kind == int'(RSP_CFG_ACK)) begin
      if (!config_pending[core]) begin
        fail($sformatf("CFG_ACK to core %0d without a configuration request", core));
        return -1;
      end
      if (config_sent[core] < 0 || config_dropped[core])
        fail($sformatf("CFG_ACK to core %0d for a configuration request that the slice dropped before the core's FLUSH_OPEN",
                       core));
      if (addr != '0) fail("CFG_ACK with a nonzero line");
      config_pending[core] = 0;
      config_done[core] = 1;
      config_value[core] = data;
      outstanding--;
      if (((data ^ config_expect[core]) & config_mask[core]) != '0)
        fail($sformatf("core %0d read %h from a register, expected %h under mask %h",
                       core, data, config_expect[core], config_mask[core]));
      return int'(OP_CFG_RD);
    end

    index = aweigh_tb.refmodel.find_line(addr);
    op = pending_op(core, index);
    if (op < 0 && addr == '0 && opens_sent[core] != 0) begin
      fail($sformatf("response type %0d to core %0d, whose FLUSH_OPEN must not be answered", kind, core));
      return -1;
    end
    if (op < 0) begin
      fail($sformatf("response type %0d to core %0d for line %h that it has not requested", kind, core, addr));
      return -1;
    end
    if (sent_cycle[core*LINES + index] < 0 || dropped[core*LINES + index])
      fail($sformatf("response type %0d to core %0d on line %h for a request that the slice dropped before the core's FLUSH_OPEN",
                     kind, core, addr));
    pending[core*LINES + index] = 0;
    outstanding--;
    last_latency = cycle - sent_cycle[core*LINES + index];

    if (!aweigh_tb.refmodel.type_allowed(op, kind, aweigh_tb.cores.state[core*LINES + index] == aweigh_tb.cores.MODIFIED))
      fail($sformatf("response type %0d to op %0d of core %0d on line %h", kind, op, core, addr));
    if (kind == int'(RSP_RETRY)) begin
      retries++;
      if (!retry_allowed && !flush_phase) fail($sformatf("RETRY to core %0d on line %h where none may occur", core, addr));
    end
    if (kind == int'(RSP_ERR)) begin
      errors++;
      if (!error_allowed && op <= int'(OP_CFG_WR)) fail($sformatf("ERR to core %0d op %0d on line %h", core, op, addr));
    end
    if (kind == int'(RSP_GNT_S) || kind == int'(RSP_GNT_X)) begin
      grants++;
      if (flush_phase) fail($sformatf("grant to core %0d on line %h during the flush", core, addr));
    end else if (data != '0) begin
      fail($sformatf("response type %0d with nonzero data %h", kind, data));
    end
    return op;
  endfunction

  function automatic void open_window();
    window_answered = 0;
    window_open = 1;
  endfunction

  function automatic void close_window();
    window_open = 0;
  endfunction

endmodule
