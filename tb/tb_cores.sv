module tb_cores;
  timeunit 1ns;
  timeprecision 1ps;
  import dir_pkg::*;

  localparam int LINES = 1344;
  localparam byte unsigned INVALID  = 0;
  localparam byte unsigned SHARED   = 1;
  localparam byte unsigned MODIFIED = 2;
  localparam int FLUSH_OPEN = 6;          // request op: the core has seen FLUSH
  localparam int QUIET = 1024;            // cycles from the ingress credits to FLUSH

  // What a core does with a WB that a core reset of the slice has lost
  localparam int KEEP_WAITING    = 0;   // waits for an answer that never comes (the rule before L4)
  localparam int RESEND_AT_RESET = 1;   // sent again at once, which no rule asks (only without FLUSH_OPEN)
  localparam int RESEND_ON_FLUSH = 2;   // the interface's core rule: sent again on FLUSH

  // CACHE STATE PER CORE AND LINE
  byte unsigned state [CORES*LINES];
  int unsigned  version [CORES*LINES];
  bit           used_once [CORES*LINES];    // an INV met the pending read
  byte unsigned held_kind [CORES*LINES];    // recall type + 1, held for a pending grant
  logic [6:0]   held_tag [CORES*LINES];     // epoch and transaction of the held recall
  bit           writeback [CORES*LINES];    // WB sent, data held until WB_ACK
  int unsigned  writeback_version [CORES*LINES];
  bit           waiting [CORES*LINES];      // request queued for a later cycle
  byte unsigned owed [CORES*LINES];         // acks that the slice has not taken yet
  int           owed_total [LINES];
  int           writebacks_open [CORES];
  bit           flush_wait [CORES];
  int           inv_flits [LINES];
  logic [15:0]  inv_segments [TXNS];       // segments that each transaction number has invalidated

  // REQUESTS SENT AGAIN AFTER THE FLUSH ACK
  int           resend_index [CORES][$];
  int           resend_op [CORES][$];
  bit           resend_config [CORES];
  logic [FLIT_W-1:0] config_flit [CORES];
  logic [31:0]  config_expect [CORES];
  logic [31:0]  config_mask [CORES];

  // REQUESTS AND ACKS FOR LATER CYCLES
  int           later_due [$];
  int           later_core [$];
  int           later_index [$];
  int           later_op [$];
  int           ack_due [$];
  logic [ACK_W-1:0] ack_value [$];
  longint       ack_tag [$];

  // KNOBS
  int write_percent;
  int ack_delay_max;
  int combine_percent;
  int retry_delay_min;
  int retry_delay_max;
  int writeback_delay;
  int channel_mode;          // -1 random, else the request channel
  bit own_channel;           // every core keeps to its own channel, also outside a flush
  bit hold_acks;
  int hold_ack_line;
  bit flush_expected;
  int writeback_rule;        // open WBs after a core reset: see core_reset()
  bit flush_open;            // FLUSH_OPEN and every open request sent again; +no_flush_open for the rule before

  // COUNTS
  int unsigned next_version;
  int generation;
  int late_acks;
  int flush_flits;
  int flush_acks;
  int flush_acks_sent;
  logic [15:0] flush_segments;
  int recalls_held;
  int used_once_grants;
  int writeback_acks;
  int writebacks_resent;    // after RETRY or ERR
  int writebacks_refused;   // answered RETRY
  int flush_resends;        // requests given up at FLUSH, sent again after the core's ack
  int flush_writebacks;     // WBs sent at FLUSH: owned lines and open WBs

  initial begin
    for (int i = 0; i < CORES*LINES; i++) begin
      state[i] = INVALID;
      version[i] = 0;
      used_once[i] = 0;
      held_kind[i] = 0;
      held_tag[i] = '0;
      writeback[i] = 0;
      writeback_version[i] = 0;
      waiting[i] = 0;
      owed[i] = 0;
    end
    for (int i = 0; i < LINES; i++) begin
      owed_total[i] = 0;
      inv_flits[i] = 0;
    end
    for (int c = 0; c < CORES; c++) begin
      writebacks_open[c] = 0;
      flush_wait[c] = 0;
      resend_config[c] = 0;
      config_flit[c] = '0;
      config_expect[c] = '0;
      config_mask[c] = '0;
    end
    flush_open = !$test$plusargs("no_flush_open");
    for (int t = 0; t < TXNS; t++) inv_segments[t] = '0;
    default_knobs();
    flush_expected = 1;       // the reset at power-on is flushed too
    next_version = 32'h0010_0000;
    generation = 0;
    late_acks = 0;
    flush_flits = 0;
    flush_acks = 0;
    flush_acks_sent = 0;
    flush_segments = '0;
    recalls_held = 0;
    used_once_grants = 0;
    writeback_acks = 0;
    writebacks_resent = 0;
    writebacks_refused = 0;
    flush_resends = 0;
    flush_writebacks = 0;
  end

  function automatic void default_knobs();
    write_percent = 50;
    ack_delay_max = 0;
    combine_percent = 50;
    retry_delay_min = 8;
    retry_delay_max = 40;
    writeback_delay = 0;
    channel_mode = -1;
    own_channel = 0;
    hold_acks = 0;
    hold_ack_line = -1;
    writeback_rule = RESEND_ON_FLUSH;
  endfunction

  function automatic int slot_of(int core, int index);
    return core * LINES + index;
  endfunction

  function automatic int pick_channel();
    if (channel_mode >= 0) return channel_mode;
    return int'($urandom_range(1));
  endfunction

  // From a core reset until the flush ends every core keeps to its own
  // channel, as the interface asks. The slice's ingress gate is kept per
  // request channel, so a request on the other channel would pass or be
  // dropped by another core's bit.
  function automatic int channel_of(int core, int channel);
    if (flush_expected || own_channel) return (core >> 4) & 1;
    return channel < 0 ? pick_channel() : channel;
  endfunction

  // SENDING
  function automatic void send(int core, int op, int index, int channel);
    logic [FLIT_W-1:0] flit;
    int slot;
    int number;
    slot = slot_of(core, index);
    flit = '0;
    flit[RQ_OP_LSB +: 3] = op[2:0];
    flit[RQ_CORE_LSB +: CORE_W] = core[7:0];
    flit[RQ_LINE_LSB +: LINE_W] = aweigh_tb.refmodel.line_addr[index];
    if (op == int'(OP_WB)) flit[RQ_DATA_LSB +: DATA_W] = writeback_version[slot];
    number = aweigh_tb.scoreboard.open_request(core, index, op);
    aweigh_tb.router.push_request(channel_of(core, channel), flit, slot, number);
  endfunction

  function automatic void send_open(int core);
    logic [FLIT_W-1:0] flit;
    flit = '0;
    flit[RQ_OP_LSB +: 3] = 3'(FLUSH_OPEN);
    flit[RQ_CORE_LSB +: CORE_W] = core[7:0];
    aweigh_tb.scoreboard.opens_sent[core]++;
    aweigh_tb.router.push_request((core >> 4) & 1, flit, -1 - core, 0);
  endfunction

  function automatic void send_later(int core, int op, int index, int delay);
    waiting[slot_of(core, index)] = 1;
    later_due.push_back(aweigh_tb.scoreboard.cycle + delay);
    later_core.push_back(core);
    later_index.push_back(index);
    later_op.push_back(op);
  endfunction

  function automatic bit busy(int core, int index);
    int slot;
    slot = slot_of(core, index);
    return aweigh_tb.scoreboard.pending_op(core, index) >= 0 || writeback[slot] || waiting[slot];
  endfunction

  // Issues a request if the core's cache allows it; returns 0 otherwise.
  function automatic bit issue(int core, int op, int index, int channel = -1);
    int slot;
    slot = slot_of(core, index);
    if (index < 0 || busy(core, index)) return 0;
    case (op)
      int'(OP_RDS): if (state[slot] != INVALID) return 0;
      int'(OP_RDX): if (state[slot] == MODIFIED) return 0;
      int'(OP_EVS): begin
        if (state[slot] != SHARED) return 0;
        state[slot] = INVALID;
      end
      int'(OP_WB): begin
        if (state[slot] != MODIFIED) return 0;
        state[slot] = INVALID;
        open_writeback(core, index);
      end
      default: ;
    endcase
    send(core, op, index, channel);
    return 1;
  endfunction

  // An owner may read its own line again. The slice answers GNT_X without
  // data and changes nothing.
  function automatic bit read_owned(int core, int index, int channel = -1);
    if (index < 0 || busy(core, index) || state[slot_of(core, index)] != MODIFIED) return 0;
    send(core, int'(OP_RDS), index, channel);
    return 1;
  endfunction

  function automatic void open_writeback(int core, int index);
    int slot;
    slot = slot_of(core, index);
    writeback[slot] = 1;
    writeback_version[slot] = version[slot];
    writebacks_open[core]++;
  endfunction

  function automatic void issue_config(int core, bit write, int target, int register, logic [31:0] value,
                                       logic [31:0] expect_value, logic [31:0] mask, int channel = -1);
    logic [FLIT_W-1:0] flit;
    flit = '0;
    flit[RQ_OP_LSB +: 3] = write ? OP_CFG_WR : OP_CFG_RD;
    flit[RQ_CORE_LSB +: CORE_W] = core[7:0];
    flit[RQ_DATA_LSB +: DATA_W] = value;
    flit[RQ_TGT_LSB +: 3] = target[2:0];
    flit[RQ_REG_LSB +: 4] = register[3:0];
    config_flit[core] = flit;
    config_expect[core] = expect_value;
    config_mask[core] = mask;
    send_config(core, channel);
  endfunction

  function automatic void send_config(int core, int channel);
    int number;
    number = aweigh_tb.scoreboard.open_config(core, config_expect[core], config_mask[core]);
    aweigh_tb.router.push_request(channel_of(core, channel), config_flit[core], -1 - core, number);
  endfunction

  function automatic void drop(int core, int index);
    if (state[slot_of(core, index)] == SHARED) state[slot_of(core, index)] = INVALID;
  endfunction

  // ACKS
  function automatic void schedule_ack(int segment, logic [6:0] tag, int count, bit flag, int index,
                                       logic [15:0] mask);
    logic [ACK_W-1:0] flit;
    flit = '0;
    flit[AK_EPOCH_BIT] = tag[6];
    flit[AK_TXN_LSB +: TXN_W] = tag[5:0];
    flit[AK_COUNT_LSB +: 5] = count[4:0];
    flit[AK_WB_BIT] = flag;
    ack_due.push_back(aweigh_tb.scoreboard.cycle + $urandom_range(ack_delay_max));
    ack_value.push_back(flit);
    ack_tag.push_back({16'(generation), 16'(index), 16'(segment), mask});
  endfunction

  // The router calls this when the ack is presented to the slice.
  function automatic void ack_sent(longint tag);
    int index;
    int segment;
    if (int'(tag[63:48]) != (generation & 16'hffff)) begin
      late_acks++;
      return;
    end
    index = int'(tag[47:32]);
    segment = int'(tag[31:16]);
    // The flush ends at the slice when the last of the 256 acks is taken.
    if (index == 16'hffff) begin
      flush_acks_sent += $countones(tag[15:0]);
      if (flush_acks_sent >= CORES) begin
        aweigh_tb.scoreboard.flush_phase = 0;
        flush_expected = 0;
        check_flushed();
      end
      return;
    end
    for (int k = 0; k < SEG_CORES; k++) begin
      if (tag[k]) begin
        owed[slot_of(segment * SEG_CORES + k, index)]--;
        owed_total[index]--;
      end
    end
  endfunction

  // Splits the answering cores of one flit into acks, combined at random.
  function automatic void answer_segment(int segment, logic [6:0] tag, int index, logic [15:0] mask);
    logic [15:0] group;
    int count;
    group = '0;
    count = 0;
    for (int k = 0; k < SEG_CORES; k++) begin
      if (mask[k]) begin
        if (count != 0 && $urandom_range(99) >= combine_percent) begin
          schedule_ack(segment, tag, count, 0, index, group);
          group = '0;
          count = 0;
        end
        group[k] = 1;
        count++;
      end
    end
    if (count != 0) schedule_ack(segment, tag, count, 0, index, group);
  endfunction

  function automatic void answer_recall(int core, int index, int kind, logic [6:0] tag);
    int slot;
    bit flag;
    slot = slot_of(core, index);
    flag = writeback[slot];
    if (state[slot] == MODIFIED) begin
      state[slot] = kind == int'(INV_RECALL_S) ? SHARED : INVALID;
      open_writeback(core, index);
      if (writeback_delay > 0) send_later(core, int'(OP_WB), index, writeback_delay);
      else send(core, int'(OP_WB), index, -1);
      flag = 1;
    end
    schedule_ack(core / SEG_CORES, tag, 1, flag, index, 16'(1) << (core % SEG_CORES));
  endfunction

  // GRANTS
  function automatic void grant(int core, int index, bit exclusive, logic [31:0] data);
    int slot;
    bit once;
    slot = slot_of(core, index);
    // Owner reading its own line again
    if (state[slot] == MODIFIED) begin
      if (data != '0) aweigh_tb.scoreboard.fail($sformatf("owner %0d granted line %0d again with data %h", core, index, data));
      return;
    end
    once = used_once[slot];
    used_once[slot] = 0;
    if (once) begin
      used_once_grants++;
    end else begin
      for (int other = 0; other < CORES; other++) begin
        if (other != core) begin
          if (state[slot_of(other, index)] == MODIFIED)
            aweigh_tb.scoreboard.fail($sformatf("grant to core %0d on line %0d while core %0d owns it", core, index, other));
          else if (exclusive && state[slot_of(other, index)] == SHARED)
            aweigh_tb.scoreboard.fail($sformatf("GNT_X to core %0d on line %0d while core %0d shares it", core, index, other));
        end
      end
      // A GNT_S may have been decided before a later transaction sent its
      // INVs, so only an exclusive grant must follow every ack of its line.
      if (exclusive && owed_total[index] - int'(owed[slot]) > 0)
        aweigh_tb.scoreboard.fail($sformatf("grant to core %0d on line %0d before %0d acks reached the slice",
                                            core, index, owed_total[index] - int'(owed[slot])));
      if (aweigh_tb.fabric.mem_version[index] != aweigh_tb.refmodel.last_written[index])
        aweigh_tb.scoreboard.fail($sformatf("grant to core %0d on line %0d while memory holds version %h, last written %h",
                                            core, index, aweigh_tb.fabric.mem_version[index],
                                            aweigh_tb.refmodel.last_written[index]));
      if (data != '0 && data != aweigh_tb.refmodel.last_written[index])
        aweigh_tb.scoreboard.fail($sformatf("grant to core %0d on line %0d carries version %h, last written %h",
                                            core, index, data, aweigh_tb.refmodel.last_written[index]));
      if (data != '0 && data != aweigh_tb.fabric.read_delivered[index])
        aweigh_tb.scoreboard.fail($sformatf("grant on line %0d carries version %h that no delivered READ returned",
                                            index, data));
    end
    aweigh_tb.refmodel.note_grant(core, index, exclusive, once);
    if (exclusive) begin
      state[slot] = MODIFIED;
      version[slot] = aweigh_tb.refmodel.last_written[index];
      if ($urandom_range(99) < write_percent) begin
        next_version++;
        version[slot] = next_version;
        aweigh_tb.refmodel.last_written[index] = next_version;
      end
    end else if (!once) begin
      state[slot] = SHARED;
    end
  endfunction

  // RESPONSES
  function automatic void response(int channel, logic [FLIT_W-1:0] flit);
    int op;
    int kind;
    int core;
    int index;
    int slot;
    op = aweigh_tb.scoreboard.check_response(channel, flit);
    if (op < 0 || op == int'(OP_CFG_RD)) return;
    kind = int'(flit[RS_TYPE_LSB +: 4]);
    core = int'(flit[RS_CORE_LSB +: CORE_W]);
    index = aweigh_tb.refmodel.find_line(flit[RS_LINE_LSB +: LINE_W]);
    slot = slot_of(core, index);
    case (kind)
      int'(RSP_GNT_S): grant(core, index, 0, flit[RS_DATA_LSB +: DATA_W]);
      int'(RSP_GNT_X): grant(core, index, 1, flit[RS_DATA_LSB +: DATA_W]);
      int'(RSP_WB_ACK): begin
        writeback[slot] = 0;
        writebacks_open[core]--;
        writeback_acks++;
      end
      int'(RSP_RETRY),
      int'(RSP_ERR): begin
        // A fabric reset never ends a WB in ERR. Only an error response on
        // the line can, and the writer then still owns the line.
        if (op == int'(OP_WB) && kind == int'(RSP_ERR) && aweigh_tb.fabric.errors_delivered[index] == 0)
          aweigh_tb.scoreboard.fail($sformatf("WB of core %0d on line %0d answered ERR with no fabric error response on the line",
                                              core, index));
        // A shared copy kept for RECALL_S goes, since the directory lists the writer as owner again.
        if (op == int'(OP_WB) && kind == int'(RSP_ERR) && state[slot] == SHARED) state[slot] = INVALID;
        if (op == int'(OP_WB)) begin
          writebacks_resent++;
          if (kind == int'(RSP_RETRY)) writebacks_refused++;
          send_later(core, op, index, retry_delay_min + $urandom_range(retry_delay_max - retry_delay_min));
        end else if (kind == int'(RSP_RETRY) && op <= int'(OP_RDX))
          send_later(core, op, index, retry_delay_min + $urandom_range(retry_delay_max - retry_delay_min));
      end
      default: ;
    endcase
    used_once[slot] = 0;
    if (held_kind[slot] != 0 && aweigh_tb.scoreboard.pending_op(core, index) < 0) begin
      answer_recall(core, index, int'(held_kind[slot]) - 1, held_tag[slot]);
      held_kind[slot] = 0;
    end
  endfunction

  // INVALIDATIONS
  function automatic void invalidation(logic [FLIT_W-1:0] flit);
    int kind;
    int segment;
    int index;
    logic [15:0] mask;
    logic [6:0] tag;
    logic [LINE_W-1:0] addr;
    kind = int'(flit[IV_TYPE_LSB +: 2]);
    segment = int'(flit[IV_SEG_LSB +: 4]);
    mask = flit[IV_MASK_LSB +: 16];
    addr = flit[IV_LINE_LSB +: LINE_W];
    tag = {flit[IV_EPOCH_BIT], flit[IV_TXN_LSB +: TXN_W]};
    if (flit[24:0] != '0) aweigh_tb.scoreboard.fail($sformatf("invalidation with reserved bits set: %h", flit));
    if (tag[6] != aweigh_tb.refmodel.epoch) aweigh_tb.scoreboard.fail($sformatf("invalidation of the old epoch: %h", flit));

    if (kind == int'(INV_FLUSH)) begin
      if (!flush_expected || addr != '0 || mask != 16'hffff || tag[5:0] != 6'(FLUSH_TXN) || flush_segments[segment])
        aweigh_tb.scoreboard.fail($sformatf("unexpected FLUSH flit %h", flit));
      if (flush_open && flush_flits == 0 && aweigh_tb.router.first_credit_cycle >= 0 &&
          aweigh_tb.scoreboard.cycle - aweigh_tb.router.first_credit_cycle < QUIET)
        aweigh_tb.scoreboard.fail($sformatf("first FLUSH flit %0d cycles after the ingress credits, before the quiet window of %0d ended",
                                            aweigh_tb.scoreboard.cycle - aweigh_tb.router.first_credit_cycle, QUIET));
      flush_segments[segment] = 1;
      flush_flits++;
      for (int k = 0; k < SEG_CORES; k++) flush_core(segment * SEG_CORES + k);
      return;
    end

    index = aweigh_tb.refmodel.find_line(addr);
    if (index < 0) begin
      aweigh_tb.scoreboard.fail($sformatf("invalidation for line %h that no core asked for", addr));
      return;
    end
    inv_flits[index]++;
    inv_segments[tag[5:0]][segment] = 1'b1;
    if (int'(tag[5:4]) != aweigh_tb.refmodel.bank_of(index) || mask == '0)
      aweigh_tb.scoreboard.fail($sformatf("malformed invalidation %h", flit));
    if (kind != int'(INV_SHARER) && $countones(mask) != 1)
      aweigh_tb.scoreboard.fail($sformatf("recall to more than one core: %h", flit));

    for (int k = 0; k < SEG_CORES; k++) begin
      int core;
      int slot;
      if (!mask[k]) continue;
      core = segment * SEG_CORES + k;
      slot = slot_of(core, index);
      owed[slot]++;
      owed_total[index]++;
      if (kind == int'(INV_SHARER)) begin
        if (!aweigh_tb.refmodel.can_list(core, index))
          aweigh_tb.scoreboard.fail($sformatf("INV to core %0d on line %h, which cannot be listed", core, addr));
        if (state[slot] == MODIFIED)
          aweigh_tb.scoreboard.fail($sformatf("INV to core %0d that owns line %h", core, addr));
        state[slot] = INVALID;
        if (aweigh_tb.scoreboard.pending_op(core, index) == int'(OP_RDS)) used_once[slot] = 1;
      end else begin
        if (!aweigh_tb.refmodel.can_recall(core, index))
          aweigh_tb.scoreboard.fail($sformatf("recall to core %0d on line %h, which is not the owner", core, addr));
        if (aweigh_tb.refmodel.read_pending(core, index)) begin
          if (held_kind[slot] != 0) aweigh_tb.scoreboard.fail($sformatf("second recall held by core %0d", core));
          held_kind[slot] = byte'(kind + 1);
          held_tag[slot] = tag;
          recalls_held++;
        end else begin
          answer_recall(core, index, kind, tag);
        end
      end
    end
    if (kind == int'(INV_SHARER)) answer_segment(segment, tag, index, mask);
  endfunction

  // FLUSH
  // Every request still open at FLUSH was sent before the core's FLUSH_OPEN,
  // and its answer would have come before FLUSH, so it is taken as lost. The
  // WBs go again at once, the other requests once the core has sent its
  // flush ack.
  function automatic void flush_core(int core);
    if (!flush_open) begin
      flush_writebacks_only(core);
      return;
    end

    // Copies, held invalidations and lost requests
    for (int index = 0; index < aweigh_tb.refmodel.line_count; index++) begin
      int slot;
      int op;
      slot = slot_of(core, index);
      held_kind[slot] = 0;
      used_once[slot] = 0;
      if (state[slot] == SHARED) state[slot] = INVALID;
      op = aweigh_tb.scoreboard.pending_op(core, index);
      if (op >= 0) begin
        aweigh_tb.scoreboard.forget(core, index);
        if (op != int'(OP_WB)) begin
          resend_index[core].push_back(index);
          resend_op[core].push_back(op);
          flush_resends++;
        end
      end
    end
    if (aweigh_tb.scoreboard.config_pending[core]) begin
      aweigh_tb.scoreboard.forget_config(core);
      resend_config[core] = 1;
    end

    send_open(core);

    // Owned lines and open WBs
    for (int index = 0; index < aweigh_tb.refmodel.line_count; index++) begin
      int slot;
      slot = slot_of(core, index);
      if (state[slot] == MODIFIED) begin
        state[slot] = INVALID;
        open_writeback(core, index);
        send(core, int'(OP_WB), index, -1);
        flush_writebacks++;
      end else if (writeback[slot] && !waiting[slot] && writeback_rule != KEEP_WAITING) begin
        writebacks_resent++;
        send(core, int'(OP_WB), index, -1);
        flush_writebacks++;
      end
    end
    flush_wait[core] = 1;
  endfunction

  function automatic void resend_open_requests(int core);
    while (resend_index[core].size() != 0) begin
      int index;
      int op;
      index = resend_index[core].pop_front();
      op = resend_op[core].pop_front();
      send(core, op, index, -1);
    end
    if (resend_config[core]) begin
      resend_config[core] = 0;
      send_config(core, -1);
    end
  endfunction

  // The rule before FLUSH_OPEN: only WBs are sent again.
  function automatic void flush_writebacks_only(int core);
    for (int index = 0; index < aweigh_tb.refmodel.line_count; index++) begin
      int slot;
      slot = slot_of(core, index);
      // A core that answered RECALL_S keeps a shared copy beside its open WB.
      if (writeback_rule == RESEND_ON_FLUSH && writeback[slot] &&
          aweigh_tb.scoreboard.pending_op(core, index) < 0 && !waiting[slot]) begin
        writebacks_resent++;
        send(core, int'(OP_WB), index, -1);
      end
      if (state[slot] == MODIFIED) begin
        state[slot] = INVALID;
        open_writeback(core, index);
        send(core, int'(OP_WB), index, -1);
      end else if (state[slot] == SHARED) begin
        state[slot] = INVALID;
      end
    end
    flush_wait[core] = 1;
  endfunction

  // At the end of the flush no core holds a copy: every copy went at FLUSH,
  // and a grant during the flush already fails the run.
  function automatic void check_flushed();
    for (int core = 0; core < CORES; core++)
      for (int index = 0; index < aweigh_tb.refmodel.line_count; index++)
        if (state[slot_of(core, index)] != INVALID)
          aweigh_tb.scoreboard.fail($sformatf("core %0d keeps line %0d in state %0d at the end of the flush",
                                              core, index, state[slot_of(core, index)]));
  endfunction

  // A core reset loses what is inside the slice, and the cores learn of it
  // only from FLUSH. Under the rule before FLUSH_OPEN the bench drops the
  // requests that reached the slice, answers held recalls late and sends
  // WBs again as writeback_rule says. A WB still in the router's queue
  // reaches the slice after the reset and is not sent again, which the bench
  // knows and a core does not.
  function automatic void core_reset();
    logic [6:0] tag;
    if (!flush_open) aweigh_tb.scoreboard.drop_sent();
    aweigh_tb.scoreboard.close_gates();
    for (int core = 0; core < CORES; core++) begin
      for (int index = 0; index < aweigh_tb.refmodel.line_count; index++) begin
        int slot;
        slot = slot_of(core, index);
        owed[slot] = 0;
        if (flush_open) continue;
        used_once[slot] = 0;
        if (held_kind[slot] != 0) begin
          tag = held_tag[slot];
          schedule_ack(core / SEG_CORES, tag, 1, 0, -1, '0);
          held_kind[slot] = 0;
        end
        if (writeback_rule == RESEND_AT_RESET && writeback[slot] &&
            aweigh_tb.scoreboard.pending_op(core, index) < 0 && !waiting[slot])
          send(core, int'(OP_WB), index, -1);
      end
    end
    for (int index = 0; index < LINES; index++) owed_total[index] = 0;
    // Acks scheduled before the reset carry the old generation.
    generation++;
    late_acks = 0;
    flush_flits = 0;
    flush_acks = 0;
    flush_acks_sent = 0;
    flush_segments = '0;
    flush_resends = 0;
    flush_writebacks = 0;
    flush_expected = 1;
    aweigh_tb.scoreboard.flush_phase = 1;
    aweigh_tb.refmodel.forget_all();
  endfunction

  function automatic bit idle();
    if (later_due.size() != 0 || ack_due.size() != 0) return 0;
    for (int c = 0; c < CORES; c++)
      if (writebacks_open[c] != 0 || flush_wait[c] || resend_index[c].size() != 0 || resend_config[c]) return 0;
    return 1;
  endfunction

  function automatic void report();
    int shown;
    shown = 0;
    for (int core = 0; core < CORES; core++) begin
      for (int index = 0; index < aweigh_tb.refmodel.line_count; index++) begin
        int slot;
        int op;
        slot = slot_of(core, index);
        op = aweigh_tb.scoreboard.pending_op(core, index);
        if ((op >= 0 || held_kind[slot] != 0 || writeback[slot] || owed[slot] != 0) && shown < 24) begin
          $display("  core %0d line %h: open op %0d sent at %0d, state %0d, held recall %0d, writeback %0d, owed acks %0d",
                   core, aweigh_tb.refmodel.line_addr[index], op, aweigh_tb.scoreboard.sent_cycle[slot], state[slot],
                   held_kind[slot], writeback[slot], owed[slot]);
          shown++;
        end
      end
    end
    $display("  acks scheduled %0d, requests scheduled %0d, router queues empty %0d, fabric holds %0d",
             ack_due.size(), later_due.size(), aweigh_tb.router.queues_empty(), aweigh_tb.fabric.held_request.size());
  endfunction

  // PER CYCLE
  function automatic void step();
    int cycle;
    cycle = aweigh_tb.scoreboard.cycle;
    for (int i = 0; i < later_due.size(); i++) begin
      if (later_due[i] <= cycle) begin
        waiting[slot_of(later_core[i], later_index[i])] = 0;
        send(later_core[i], later_op[i], later_index[i], -1);
        later_due.delete(i);
        later_core.delete(i);
        later_index.delete(i);
        later_op.delete(i);
        i--;
      end
    end
    if (!hold_acks) begin
      for (int i = 0; i < ack_due.size(); i++) begin
        longint tag;
        tag = ack_tag[i];
        if (ack_due[i] <= cycle && int'(tag[47:32]) != hold_ack_line) begin
          aweigh_tb.router.push_ack(int'(tag[31:16]) % 4, ack_value[i], tag);
          ack_due.delete(i);
          ack_value.delete(i);
          ack_tag.delete(i);
          i--;
        end
      end
    end
    if (flush_flits != 0) begin
      for (int segment = 0; segment < SEGMENTS; segment++) begin
        logic [15:0] ready;
        ready = '0;
        for (int k = 0; k < SEG_CORES; k++) begin
          int core;
          core = segment * SEG_CORES + k;
          if (flush_wait[core] && writebacks_open[core] == 0) begin
            ready[k] = 1;
            flush_wait[core] = 0;
            flush_acks++;
          end
        end
        if (ready != '0) answer_segment(segment, {aweigh_tb.refmodel.epoch, 6'(FLUSH_TXN)}, -1, ready);
        for (int k = 0; k < SEG_CORES; k++) if (ready[k]) resend_open_requests(segment * SEG_CORES + k);
      end
    end
  endfunction

endmodule
