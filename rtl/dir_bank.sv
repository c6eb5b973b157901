// Directory bank partition: the ways and replacement word of one bank and its pass pipeline.
module dir_bank
  import dir_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   scan_en,
  input  logic [BANK_CHAINS-1:0] scan_in,
  output logic [BANK_CHAINS-1:0] scan_out,

  // PASS FROM THE HUB
  input  logic                   in_valid,
  input  logic [2:0]             in_kind,
  input  logic [2:0]             in_op,
  input  logic [CORE_W-1:0]      in_core,
  input  logic [LINE_W-1:0]      in_line,
  input  logic [TXN_W-1:0]       in_txn,
  input  logic                   in_has_txn,
  input  logic [DATA_W-1:0]      in_data,
  input  logic [TAG_W-1:0]       in_victim_tag,
  input  logic [1:0]             in_grants,
  input  logic [23:0]            in_grant_cores,
  input  logic                   in_error,
  input  logic [3:0]             in_cfg_reg,
  output logic                   ready,

  // RESPONSE RECORD
  output logic                   rsp_valid,
  output logic [3:0]             rsp_type,
  output logic [2:0]             rsp_count,
  output logic [31:0]            rsp_cores,
  output logic [LINE_W-1:0]      rsp_line,
  output logic [DATA_W-1:0]      rsp_data,

  // TRACKER MESSAGE
  output logic                   msg_valid,
  output logic                   msg_beat,
  output logic [3:0]             msg_kind,
  output logic [TXN_W-1:0]       msg_txn,
  output logic                   msg_has_txn,
  output logic [2:0]             msg_op,
  output logic [CORE_W-1:0]      msg_core,
  output logic [LINE_W-1:0]      msg_line,
  output logic [DATA_W-1:0]      msg_data,
  output logic [TAG_W-1:0]       msg_victim_tag,
  output logic                   msg_recall,
  output logic [3:0]             msg_granted,
  output logic [127:0]           msg_set,

  // ENTRY RELEASE
  output logic                   rel_valid,
  output logic                   rel_entry,
  output logic [TXN_W-1:0]       rel_txn
);

  assign scan_out = '0;

  // RESET
  logic reset_n_q;
  logic reset;

  always_ff @(posedge core_clk) begin
    reset_n_q <= core_rst_n;
  end

  assign reset = !reset_n_q;

  // SWEEP AFTER RESET
  logic             sweeping;
  logic [SET_W-1:0] write_set;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      sweeping <= 1'b1;
      ready    <= 1'b0;
    end else if (sweeping && write_set == 7'd127) begin
      sweeping <= 1'b0;
      ready    <= 1'b1;
    end
  end

  // INPUT REGISTER (edge E)
  logic              take;
  logic              input_clk;
  logic              input_valid;
  logic [2:0]        input_kind;
  logic [2:0]        input_op;
  logic [CORE_W-1:0] input_core;
  logic [LINE_W-1:0] input_line;
  logic [TXN_W-1:0]  input_txn;
  logic              input_has_txn;
  logic [DATA_W-1:0] input_data;
  logic [TAG_W-1:0]  input_victim_tag;
  logic [1:0]        input_grants;
  logic [23:0]       input_grant_cores;
  logic              input_error;
  logic [3:0]        input_cfg_reg;

  assign take = in_valid && ready;

  clock_gate u_input_gate (
    .clk       (core_clk),
    .enable    (take || reset),
    .scan_en   (scan_en),
    .gated_clk (input_clk)
  );

  always_ff @(posedge input_clk) begin
    if (reset) begin
      input_kind        <= '0;
      input_op          <= '0;
      input_core        <= '0;
      input_line        <= '0;
      input_txn         <= '0;
      input_has_txn     <= 1'b0;
      input_data        <= '0;
      input_victim_tag  <= '0;
      input_grants      <= '0;
      input_grant_cores <= '0;
      input_error       <= 1'b0;
      input_cfg_reg     <= '0;
    end else begin
      input_kind        <= in_kind;
      input_op          <= in_op;
      input_core        <= in_core;
      input_line        <= in_line;
      input_txn         <= in_txn;
      input_has_txn     <= in_has_txn;
      input_data        <= in_data;
      input_victim_tag  <= in_victim_tag;
      input_grants      <= in_grants;
      input_grant_cores <= in_grant_cores;
      input_error       <= in_error;
      input_cfg_reg     <= in_cfg_reg;
    end
  end

  // STAGE VALIDS
  // A pass reads the SRAMs unless it is a configuration pass.
  logic input_read;
  logic stage1_valid;
  logic stage1_read;
  logic stage2_valid;
  logic stage2_read;
  logic stage3_valid;
  logic stage3_read;
  logic stage4_read;

  assign input_read = input_valid && !input_kind[2];

  always_ff @(posedge core_clk) begin
    if (reset) begin
      input_valid  <= 1'b0;
      stage1_valid <= 1'b0;
      stage1_read  <= 1'b0;
      stage2_valid <= 1'b0;
      stage2_read  <= 1'b0;
      stage3_valid <= 1'b0;
      stage3_read  <= 1'b0;
      stage4_read  <= 1'b0;
    end else begin
      input_valid  <= take;
      stage1_valid <= input_valid;
      stage1_read  <= input_read;
      stage2_valid <= stage1_valid;
      stage2_read  <= stage1_read;
      stage3_valid <= stage2_valid;
      stage3_read  <= stage2_read;
      stage4_read  <= stage3_read;
    end
  end

  // PASS REGISTER (edges E+2 to E+4)
  // The input register may take the next pass at E+2, so the pass is copied
  // here for the match and the decision.
  logic              pass_clk;
  logic [2:0]        pass_kind;
  logic [2:0]        pass_op;
  logic [CORE_W-1:0] pass_core;
  logic [LINE_W-1:0] pass_line;
  logic [TXN_W-1:0]  pass_txn;
  logic              pass_has_txn;
  logic [DATA_W-1:0] pass_data;
  logic [TAG_W-1:0]  pass_victim_tag;
  logic [1:0]        pass_grants;
  logic [23:0]       pass_grant_cores;
  logic              pass_error;
  logic [3:0]        pass_cfg_reg;

  clock_gate u_pass_gate (
    .clk       (core_clk),
    .enable    (stage1_valid || reset),
    .scan_en   (scan_en),
    .gated_clk (pass_clk)
  );

  always_ff @(posedge pass_clk) begin
    if (reset) begin
      pass_kind        <= '0;
      pass_op          <= '0;
      pass_core        <= '0;
      pass_line        <= '0;
      pass_txn         <= '0;
      pass_has_txn     <= 1'b0;
      pass_data        <= '0;
      pass_victim_tag  <= '0;
      pass_grants      <= '0;
      pass_grant_cores <= '0;
      pass_error       <= 1'b0;
      pass_cfg_reg     <= '0;
    end else begin
      pass_kind        <= input_kind;
      pass_op          <= input_op;
      pass_core        <= input_core;
      pass_line        <= input_line;
      pass_txn         <= input_txn;
      pass_has_txn     <= input_has_txn;
      pass_data        <= input_data;
      pass_victim_tag  <= input_victim_tag;
      pass_grants      <= input_grants;
      pass_grant_cores <= input_grant_cores;
      pass_error       <= input_error;
      pass_cfg_reg     <= input_cfg_reg;
    end
  end

  logic [TAG_W-1:0] pass_tag;
  logic [SET_W-1:0] pass_set;

  assign pass_tag = pass_line[LINE_TAG_LSB +: TAG_W];
  assign pass_set = pass_line[LINE_SET_LSB +: SET_W];

  // SRAM SLOTS
  // The read of a pass is at E+1 and its write at E+6. If the pass after it
  // came five cycles later, both fall on one edge: the read goes first and
  // the write follows one cycle later. No read can take that next cycle, and
  // the set rule keeps every later read of the set behind the write.
  logic             read_cycle;
  logic             write_cycle;
  logic             write_pending;
  logic [SET_W-1:0] sram_address;
  logic [SET_W-1:0] decided_set;

  assign read_cycle   = input_read;
  assign write_cycle  = !reset && (sweeping || (write_pending && !read_cycle));
  assign sram_address = read_cycle ? input_line[LINE_SET_LSB +: SET_W] : write_set;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      write_pending <= 1'b0;
    end else if (stage4_read) begin
      write_pending <= 1'b1;
    end else if (write_cycle) begin
      write_pending <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      write_set <= '0;
    end else if (sweeping) begin
      write_set <= write_set + 7'd1;
    end else if (stage4_read) begin
      write_set <= decided_set;
    end
  end

  // WAYS
  logic [15:0][TAG_W-1:0]        check_tag;
  logic [15:0][TAG_W-1:0]        check_tag_flip;
  logic [15:0]                   check_valid;
  logic [15:0][ENTRY_DATA_W-1:0] entry;
  logic [15:0]                   hit;
  logic [15:0]                   victim_hit;
  logic [15:0]                   way_corrected;
  logic [15:0]                   way_failed;
  logic [15:0][ENTRY_DATA_W-1:0] decide_entry;
  logic [15:0]                   decide_write;
  logic [15:0]                   way_write;
  logic [15:0]                   way_write_planned;
  logic [15:0]                   way_inject;
  logic [15:0]                   link_update;
  logic [15:0]                   link_valid;
  logic [15:0][3:0]              link_way;
  logic [ENTRY_W-1:0]            inject_mask;

  for (genvar way = 0; way < 16; way++) begin : g_way
    if (way < WAYS) begin : g_used
      bank_way u_way (
        .clk            (core_clk),
        .reset          (reset),
        .scan_en        (scan_en),
        .read_cycle     (read_cycle),
        .write_cycle    (write_cycle),
        .sweep          (sweeping),
        .address        (sram_address),
        .read_load      (stage1_read),
        .check_load     (stage2_read),
        .request_tag    (pass_tag),
        .victim_tag     (pass_victim_tag),
        .check_tag      (check_tag[way]),
        .check_tag_flip (check_tag_flip[way]),
        .check_valid    (check_valid[way]),
        .entry          (entry[way]),
        .hit            (hit[way]),
        .victim_hit     (victim_hit[way]),
        .corrected      (way_corrected[way]),
        .failed         (way_failed[way]),
        .decide_load    (stage3_read),
        .decide_entry   (decide_entry[way]),
        .decide_write   (way_write[way]),
        .write_planned  (way_write_planned[way]),
        .inject         (way_inject[way]),
        .encode_load    (stage4_read),
        .link_update    (link_update[way]),
        .link_valid     (link_valid[way]),
        .link_way       (link_way[way]),
        .inject_mask    (inject_mask)
      );
    end else begin : g_absent
      assign check_tag[way]         = '0;
      assign check_tag_flip[way]    = '0;
      assign check_valid[way]       = 1'b0;
      assign entry[way]             = '0;
      assign hit[way]               = 1'b0;
      assign victim_hit[way]        = 1'b0;
      assign way_corrected[way]     = 1'b0;
      assign way_failed[way]        = 1'b0;
      assign way_write_planned[way] = 1'b0;
    end
  end

  // REPLACEMENT WORD
  logic [14:0] plru;
  logic        set_waiting;
  logic [3:0]  wait_add_q;
  logic        wait_sub_q;
  logic        replacement_corrected;
  logic        replacement_failed;
  logic        touch_valid_q;
  logic [15:0] touch_q;
  logic [15:0] member_q;
  logic [15:0] freed_q;

  bank_replacement u_replacement (
    .clk         (core_clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .read_cycle  (read_cycle),
    .write_cycle (write_cycle),
    .sweep       (sweeping),
    .address     (sram_address),
    .read_load   (stage1_read),
    .check_load  (stage2_read),
    .plru        (plru),
    .set_waiting (set_waiting),
    .corrected   (replacement_corrected),
    .failed      (replacement_failed),
    .encode_load (stage4_read),
    .touch_valid (touch_valid_q),
    .touch       (touch_q),
    .member      (member_q),
    .freed       (freed_q),
    .wait_add    (wait_add_q),
    .wait_sub    (wait_sub_q)
  );

  // SAME-LINE PAIRS (edge E+3)
  // Each pair of ways is compared beside the request match, so the victim's
  // whole chain is known one gate level after victim choice. The raw tags are
  // compared first and the two corrections are folded in last.
  logic            pair_clk;
  logic [119:0]    pair_next;
  logic [119:0]    pair_equal;
  logic [15:0][15:0] same_line;

  always_comb begin
    int pair;
    pair = 0;
    for (int first_way = 0; first_way < 16; first_way++) begin
      for (int second_way = first_way + 1; second_way < 16; second_way++) begin
        pair_next[pair] = check_valid[first_way] && check_valid[second_way] && ((check_tag[first_way] ^ check_tag[second_way]) == (check_tag_flip[first_way] ^ check_tag_flip[second_way]));
        pair = pair + 1;
      end
    end
  end

  clock_gate u_pair_gate (
    .clk       (core_clk),
    .enable    (stage2_read || reset),
    .scan_en   (scan_en),
    .gated_clk (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    if (reset) begin
      pair_equal <= '0;
    end else begin
      pair_equal <= pair_next;
    end
  end

  always_comb begin
    int pair;
    pair = 0;
    same_line = '0;
    for (int first_way = 0; first_way < 16; first_way++) begin
      same_line[first_way][first_way] = entry[first_way][E_STATE_LSB +: 3] != ST_INVALID;
      for (int second_way = first_way + 1; second_way < 16; second_way++) begin
        same_line[first_way][second_way] = pair_equal[pair];
        same_line[second_way][first_way] = pair_equal[pair];
        pair = pair + 1;
      end
    end
  end

  // DECISION (edge E+4)
  logic              evict_busy;
  logic [15:0]       bank_waiter;   // entries of this bank waiting for it
  logic              waiter_replay;
  logic              decided_waits;
  logic              decided_evicts;
  logic [15:0]       way_disable;
  logic              decided_rsp_valid;
  logic [3:0]        decided_rsp_type;
  logic [2:0]        decided_rsp_count;
  logic [31:0]       decided_rsp_cores;
  logic              decided_rsp_version;
  logic              decided_msg_valid;
  logic [3:0]        decided_msg_kind;
  logic              decided_msg_has_txn;
  logic              decided_msg_recall;
  logic [3:0]        decided_msg_granted;
  logic [TAG_W-1:0]  decided_msg_victim_tag;
  logic [127:0]      decided_msg_set_low;
  logic [15:0]       decided_set_ways;
  logic              decided_set_less;
  logic              decided_rel_valid;
  logic [15:0]       decided_member;
  logic [15:0]       decided_freed;
  logic              decided_touch_valid;
  logic [15:0]       decided_touch;
  logic              decided_evict_next;

  bank_decide u_decide (
    .kind               (pass_kind),
    .op                 (pass_op),
    .core               (pass_core),
    .tag                (pass_tag),
    .has_txn            (pass_has_txn),
    .grants             (pass_grants),
    .grant_cores        (pass_grant_cores),
    .error              (pass_error),
    .entry              (entry),
    .hit                (hit),
    .victim_hit         (victim_hit),
    .same_line          (same_line),
    .plru               (plru),
    .set_waiting        (set_waiting),
    .waiter_replay      (waiter_replay),
    .spare_entry        (pass_kind == PASS_CORE && pass_victim_tag[16]),
    .way_disable        (way_disable),
    .evict_busy         (evict_busy),
    .rsp_valid          (decided_rsp_valid),
    .rsp_type           (decided_rsp_type),
    .rsp_count          (decided_rsp_count),
    .rsp_cores          (decided_rsp_cores),
    .rsp_version        (decided_rsp_version),
    .msg_valid          (decided_msg_valid),
    .msg_kind           (decided_msg_kind),
    .msg_has_txn        (decided_msg_has_txn),
    .msg_recall         (decided_msg_recall),
    .msg_granted        (decided_msg_granted),
    .msg_victim_tag     (decided_msg_victim_tag),
    .msg_set_low        (decided_msg_set_low),
    .set_ways           (decided_set_ways),
    .set_less_requester (decided_set_less),
    .rel_valid          (decided_rel_valid),
    .waits              (decided_waits),
    .evicts             (decided_evicts),
    .next_entry         (decide_entry),
    .write              (decide_write),
    .member             (decided_member),
    .freed              (decided_freed),
    .touch_valid        (decided_touch_valid),
    .touch              (decided_touch),
    .evict_next         (decided_evict_next)
  );

  // A corrected entry is written back and a failed one written empty.
  logic        decide_request;
  logic        decide_config;
  logic        inject_armed;
  logic        inject_double;
  logic [3:0]  inject_way;
  logic [5:0]  inject_bit;
  logic        inject_done;

  assign decide_request = stage3_read;
  assign decide_config  = stage3_valid && pass_kind[2];
  assign way_write      = decide_write | way_corrected | way_failed;

  // The injection is taken in the encode cycle from the registered write
  // enables, which keeps the decision off the INJECT register.
  always_comb begin
    for (int way = 0; way < 16; way++) begin
      way_inject[way] = inject_armed && inject_way == 4'(way);
    end
  end

  assign inject_done = stage4_read && |(way_inject & way_write_planned);

  // STATUS AND CONFIGURATION
  logic [DATA_W-1:0] cfg_value;

  bank_status u_status (
    .clk           (core_clk),
    .reset         (reset),
    .cfg_valid     (decide_config),
    .cfg_write     (pass_kind == PASS_CFG_WR),
    .cfg_reg       (pass_cfg_reg),
    .cfg_data      (pass_data),
    .cfg_value     (cfg_value),
    .check_valid   (decide_request),
    .corrected     ({replacement_corrected, way_corrected}),
    .failed        ({replacement_failed, way_failed}),
    .check_set     (pass_set),
    .inject_done   (inject_done),
    .way_disable   (way_disable),
    .inject_armed  (inject_armed),
    .inject_double (inject_double),
    .inject_way    (inject_way),
    .inject_bit    (inject_bit)
  );

  assign inject_mask = (64'd1 << inject_bit) | (inject_double ? (64'd1 << (inject_bit + 6'd1)) : 64'd0);

  // EVICTION ENTRY
  always_ff @(posedge core_clk) begin
    if (reset) begin
      evict_busy <= 1'b0;
    end else if (decide_request) begin
      evict_busy <= decided_evict_next;
    end
  end

  // WAITERS
  // A set's count is raised by each request told to wait for the bank or an
  // eviction, and lowered by each EVDONE pass and each replay of an entry that
  // the bank marked when it told it to wait. Such a replay that finds its line
  // busy keeps its mark and raises the count again, because the tracker keeps
  // it at the head of the bank's list. An UPDATE or EVDONE also marks the
  // waiters of its line that the tracker moves to the bank's list (in the
  // unused victim tag of an UPDATE and grant list of an EVDONE) and raises the
  // count by their number. Shift and mask, as in the grant list.
  logic [15:0] pass_moved;
  logic        pass_moves;    // the pass ends its line's waiting, bit 16 beside the moved mask
  logic [3:0]  moved_count;

  assign waiter_replay = pass_kind == PASS_REPLAY && |(bank_waiter & (16'd1 << pass_txn[3:0]));

  always_comb begin
    if (pass_kind == PASS_UPDATE) begin
      pass_moved = pass_victim_tag[15:0];
      pass_moves = pass_victim_tag[16];
    end else if (pass_kind == PASS_EVDONE) begin
      pass_moved = pass_grant_cores[15:0];
      pass_moves = pass_grant_cores[16];
    end else begin
      pass_moved = 16'd0;
      pass_moves = 1'b0;
    end
    moved_count = '0;
    for (int txn = 0; txn < POOL_PER_BANK; txn++) begin
      moved_count = moved_count + 4'(pass_moved[txn]);
    end
  end

  // DEFERRED REQUESTS
  // Each request deferred behind a busy line leaves its set and the way of
  // the line's busy entry here until its next pass. The pass that ends the
  // line's waiting counts every such request that the tracker did not take
  // in time to move and that it did not grant, and marks it as a waiter of
  // the bank: the tracker parks these at the end of the bank's list when
  // their DEFER comes in, or at the DONE when the grant found no way, so a
  // newer request of the set never passes them.
  logic [15:0]             deferred;
  logic [15:0][SET_W-1:0]  deferred_set;
  logic [15:0][3:0]        deferred_way;
  logic [15:0][CORE_W-1:0] deferred_core;
  logic [15:0]             line_ways;
  logic [15:0]             busy_hit;
  logic [3:0]              busy_way;
  logic [15:0]             deferred_line;   // deferred behind the line that this pass ends
  logic [15:0]             deferred_named;  // among the pass's other grantees
  logic [3:1][15:0]        named_record;
  logic [15:0]             deferred_late;
  logic [3:0]              late_count;
  logic                    decided_defer;

  assign line_ways = pass_kind == PASS_EVDONE ? victim_hit : hit;
  assign decided_defer = decided_msg_valid && decided_msg_kind == MSG_DEFER && pass_has_txn && !waiter_replay;

  always_comb begin
    for (int way = 0; way < 16; way++) begin
      busy_hit[way] = hit[way] && entry[way][E_STATE_LSB + 2];
    end
    busy_way = '0;
    for (int way = 15; way >= 0; way--) begin
      if (busy_hit[way]) begin
        busy_way = 4'(way);
      end
    end
  end

  always_comb begin
    for (int txn = 0; txn < 16; txn++) begin
      deferred_line[txn] = deferred[txn] && pass_moves && deferred_set[txn] == pass_set
                        && line_ways[deferred_way[txn]];
      deferred_named[txn] = 1'b0;
      for (int grantee = 1; grantee < 4; grantee++) begin
        named_record[grantee][txn] = pass_kind == PASS_UPDATE && 2'(grantee) <= pass_grants
                                  && deferred_core[txn] == pass_grant_cores[8 * grantee - 8 +: 8];
        deferred_named[txn] = deferred_named[txn] || named_record[grantee][txn];
      end
    end
  end

  // Only the grant's outcome comes late, so it is applied last.
  always_comb begin
    late_count = '0;
    for (int txn = 0; txn < POOL_PER_BANK; txn++) begin
      late_count = late_count + 4'(deferred_line[txn] && !deferred_named[txn] && !pass_moved[txn]);
    end
    deferred_late = deferred_line & ~deferred_named & ~pass_moved;
    for (int grantee = 1; grantee < 4; grantee++) begin
      if (!decided_msg_granted[grantee]) begin
        deferred_late = deferred_late | (deferred_line & named_record[grantee]);
        late_count = late_count + 4'(|(deferred_line & named_record[grantee]));
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      deferred <= '0;
    end else if (decide_request) begin
      deferred <= (deferred & ~deferred_line & ~(16'(pass_has_txn && pass_kind != PASS_UPDATE) << pass_txn[3:0]))
                | (16'(decided_defer) << pass_txn[3:0]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (decide_request && decided_defer) begin
      deferred_set[pass_txn[3:0]] <= pass_set;
      deferred_way[pass_txn[3:0]] <= busy_way;
      deferred_core[pass_txn[3:0]] <= pass_core;
    end
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      bank_waiter <= '0;
    end else if (decide_request && pass_kind != PASS_UPDATE && pass_has_txn) begin
      bank_waiter <= (bank_waiter & ~(16'd1 << pass_txn[3:0])) | (16'(decided_waits) << pass_txn[3:0]) | pass_moved | deferred_late;
    end else if (decide_request) begin
      bank_waiter <= bank_waiter | pass_moved | deferred_late;
    end
  end

  // DECISION REGISTERS FOR THE WRITE
  logic [15:0] set_ways_q;
  logic        set_less_q;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      member_q      <= '0;
      freed_q       <= '0;
      touch_q       <= '0;
      touch_valid_q <= 1'b0;
      decided_set   <= '0;
      set_ways_q    <= '0;
      set_less_q    <= 1'b0;
      wait_add_q    <= '0;
      wait_sub_q    <= 1'b0;
    end else if (decide_request) begin
      member_q      <= decided_member;
      freed_q       <= decided_freed | way_failed;
      touch_q       <= decided_touch;
      touch_valid_q <= decided_touch_valid;
      decided_set   <= pass_set;
      set_ways_q    <= decided_set_ways;
      set_less_q    <= decided_set_less;
      wait_add_q    <= moved_count + late_count + 4'(decided_waits || decided_evicts);
      wait_sub_q    <= waiter_replay || pass_kind == PASS_EVDONE;
    end
  end

  // LINKS (edge E+5)
  // Every entry of the requested line is relinked in ascending way order.
  always_comb begin
    for (int way = 0; way < 16; way++) begin
      logic [15:0] above;
      logic [15:0] next_one;
      above    = member_q & ~((16'd2 << way) - 16'd1);
      next_one = 16'd0;
      for (int other_way = 0; other_way < 16; other_way++) begin
        next_one[other_way] = above[other_way] && ((above & ((16'd1 << other_way) - 16'd1)) == 16'd0);
      end
      link_update[way] = member_q[way];
      link_valid[way]  = |above;
      link_way[way]    = 4'd0;
      for (int other_way = 0; other_way < 16; other_way++) begin
        link_way[way] = link_way[way] | (next_one[other_way] ? 4'(other_way) : 4'd0);
      end
    end
  end

  // OUTPUT REGISTERS (edge E+4, message beat 1 at E+5)
  logic [127:0] set_high;
  logic [127:0] requester_high;
  logic [15:0][3:0]  entry_segment;
  logic [15:0][15:0] entry_presence;

  always_comb begin
    for (int way = 0; way < 16; way++) begin
      entry_segment[way]  = entry[way][E_SEG_LSB +: 4];
      entry_presence[way] = entry[way][E_PRES_LSB +: 16];
    end
  end

  // The upper half is merged a cycle later from the same check registers,
  // which the next pass reloads only at its own E+3.
  bank_sharers #(.FIRST_SEGMENT(8)) u_set_high (
    .ways     (set_ways_q),
    .segment  (entry_segment),
    .presence (entry_presence),
    .cores    (set_high)
  );

  assign requester_high = (set_less_q && msg_core[7]) ? (128'd1 << msg_core[6:0]) : 128'd0;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      rsp_valid <= 1'b0;
      rsp_type  <= '0;
      rsp_count <= '0;
      rsp_cores <= '0;
      rsp_line  <= '0;
      rsp_data  <= '0;
    end else begin
      rsp_valid <= stage3_valid && (decide_config || decided_rsp_valid);
      if (stage3_valid) begin
        rsp_type  <= decide_config ? RSP_CFG_ACK : decided_rsp_type;
        rsp_count <= decide_config ? 3'd1 : decided_rsp_count;
        rsp_cores <= decide_config ? {24'd0, pass_core} : decided_rsp_cores;
        rsp_line  <= decide_config ? '0 : pass_line;
        rsp_data  <= decide_config ? cfg_value : (decided_rsp_version ? pass_data : '0);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      msg_valid      <= 1'b0;
      msg_beat       <= 1'b0;
      msg_kind       <= '0;
      msg_txn        <= '0;
      msg_has_txn    <= 1'b0;
      msg_op         <= '0;
      msg_core       <= '0;
      msg_line       <= '0;
      msg_data       <= '0;
      msg_victim_tag <= '0;
      msg_recall     <= 1'b0;
      msg_granted    <= '0;
      msg_set        <= '0;
    end else if (decide_request && decided_msg_valid) begin
      msg_valid      <= 1'b1;
      msg_beat       <= 1'b0;
      msg_kind       <= decided_msg_kind;
      msg_txn        <= pass_txn;
      msg_has_txn    <= decided_msg_has_txn;
      msg_op         <= pass_op;
      msg_core       <= pass_core;
      msg_line       <= pass_line;
      msg_data       <= pass_data;
      msg_victim_tag <= decided_msg_victim_tag;
      msg_recall     <= decided_msg_recall;
      msg_granted    <= decided_msg_granted;
      msg_set        <= decided_msg_set_low;
    end else if (msg_valid && !msg_beat) begin
      msg_beat       <= 1'b1;
      msg_set        <= set_high & ~requester_high;
    end else begin
      msg_valid      <= 1'b0;
      msg_beat       <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      rel_valid <= 1'b0;
      rel_entry <= 1'b0;
      rel_txn   <= '0;
    end else begin
      rel_valid <= stage3_valid && (decide_config || (decide_request && decided_rel_valid));
      if (stage3_valid) begin
        rel_entry <= pass_has_txn;
        rel_txn   <= pass_txn;
      end
    end
  end

endmodule
