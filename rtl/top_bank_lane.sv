// One bank's lane of the crossbar, from pass arbitration to the bank's response records.
module top_bank_lane
  import dir_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       scan_en,
  input  logic                       flush_active,

  // TRACKER REQUEST AT THE QUEUE HEAD
  input  logic                       tracker_valid,
  input  logic [2:0]                 tracker_kind,
  input  logic [2:0]                 tracker_op,
  input  logic [CORE_W-1:0]          tracker_core,
  input  logic [LINE_W-1:0]          tracker_line,
  input  logic [TXN_W-1:0]           tracker_txn,
  input  logic [DATA_W-1:0]          tracker_data,
  input  logic [TAG_W-1:0]           tracker_victim_tag,
  input  logic [1:0]                 tracker_grants,
  input  logic [3*CORE_W-1:0]        tracker_grant_cores,
  input  logic                       tracker_error,
  input  logic [1:0][2:0]            tracker_need,         // response places per channel
  input  logic                       tracker_places_open,
  output logic                       take_tracker,

  // REQUEST CHANNEL QUEUE HEADS FOR THIS BANK
  input  logic [1:0]                 request_valid,
  input  logic [1:0][FLIT_W-1:0]     request_flit,
  input  logic [1:0][SET_W-1:0]      request_set,
  input  logic [1:0]                 request_channel,
  input  logic [1:0]                 places_open,          // one place free per response channel
  output logic [1:0]                 take_request,

  // PLACE ACCOUNTING
  output logic [1:0]                 request_reserve,      // one place per request taken
  output logic [1:0][2:0]            release_unused,

  // RETURNS FROM THE TRACKER
  input  logic                       msg_credit,
  input  logic                       free_valid,
  input  logic [POOL_PER_BANK-1:0]   free_mask,

  // HUB TO BANK
  output logic                       in_valid,
  output logic [2:0]                 in_kind,
  output logic [2:0]                 in_op,
  output logic [CORE_W-1:0]          in_core,
  output logic [LINE_W-1:0]          in_line,
  output logic [TXN_W-1:0]           in_txn,
  output logic                       in_has_txn,
  output logic [DATA_W-1:0]          in_data,
  output logic [TAG_W-1:0]           in_victim_tag,
  output logic [1:0]                 in_grants,
  output logic [3*CORE_W-1:0]        in_grant_cores,
  output logic                       in_error,
  output logic [3:0]                 in_cfg_reg,

  // BANK TO HUB
  input  logic                       bank_ready,
  input  logic                       rsp_valid,
  input  logic [3:0]                 rsp_type,
  input  logic [2:0]                 rsp_count,
  input  logic [4*CORE_W-1:0]        rsp_cores,
  input  logic [LINE_W-1:0]          rsp_line,
  input  logic [DATA_W-1:0]          rsp_data,
  input  logic                       rel_valid,
  input  logic                       rel_entry,
  input  logic [TXN_W-1:0]           rel_txn,

  // RECORD TO THE EGRESS
  output logic                       ready,
  output logic [1:0][3:0]            record_mask,
  output logic [3:0]                 record_type,
  output logic [4*CORE_W-1:0]        record_cores,
  output logic [LINE_W-1:0]          record_line,
  output logic [DATA_W-1:0]          record_data
);

  // Passes issued 1 to 6 cycles ago. A pass may not follow another by one
  // cycle (pass rate) or by five (its read would meet the earlier pass's
  // write), and may not take a set issued two to four cycles ago. Two gaps
  // of three in a row are also refused, because a bank that fell into that
  // rhythm would stay at one pass in three cycles. The extra cycle brings it
  // back to one pass in two.
  localparam int HISTORY = 6;
  localparam int STAGES  = 8;   // arbitration register to the record register

  // PASS HISTORY
  logic [HISTORY-1:0] issued;
  logic [SET_W-1:0]   issued_set [4];
  logic               slot_open;
  logic               go;

  assign slot_open = !issued[0] && !issued[4] && !(issued[2] && issued[5]);

  function automatic logic set_clear(
    input logic [SET_W-1:0]         set,
    input logic [HISTORY-1:0]       recent,
    input logic [3:1][SET_W-1:0]    recent_set
  );
    set_clear = 1'b1;
    for (int age = 1; age <= 3; age++) begin
      if (recent[age] && recent_set[age] == set) begin
        set_clear = 1'b0;
      end
    end
  endfunction

  logic [3:1][SET_W-1:0] window_set;

  always_comb begin
    for (int age = 1; age <= 3; age++) begin
      window_set[age] = issued_set[age];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      issued <= '0;
    end
    else begin
      issued <= {issued[HISTORY-2:0], go};
    end
  end

  // Reset, although gated by the issue flags, so that runs from power-up
  // never see an unknown set reach the bank's valid pin.
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int age = 0; age < 4; age++) begin
        issued_set[age] <= '0;
      end
    end
    else begin
      issued_set[0] <= tracker_go ? tracker_line[LINE_SET_LSB +: SET_W] : (take_request[1] ? request_set[1] : request_set[0]);
      for (int age = 1; age < 4; age++) begin
        issued_set[age] <= issued_set[age-1];
      end
    end
  end

  // MESSAGE QUEUE CREDITS
  // Releases from the bank count at once, without a hub register: four
  // credits cover exactly the eight cycles from issue to release, so one
  // more cycle would hold the bank below one pass in two. The fifth credit
  // is the place of the bank's message relay, so that a message waiting in
  // the tracker does not cost the bank a pass.
  logic [2:0] msg_credits;

  always_ff @(posedge clk) begin
    if (reset) begin
      msg_credits <= 3'(MSG_QUEUE + 1);
    end
    else begin
      msg_credits <= msg_credits + 3'(msg_credit) + 3'(rel_valid) - 3'(go);
    end
  end

  // ARBITRATION
  // The tracker goes first. Two request channels alternate when both can go.
  logic       tracker_go;
  logic [1:0] request_open;
  logic       prefer_second;

  assign tracker_go = tracker_valid && slot_open && msg_credits != '0 && tracker_places_open && set_clear(tracker_line[LINE_SET_LSB +: SET_W], issued, window_set);

  for (genvar channel = 0; channel < 2; channel++) begin : g_request
    assign request_open[channel] = request_valid[channel] && slot_open && msg_credits != '0 && places_open[request_channel[channel]] && set_clear(request_set[channel], issued, window_set);
  end

  assign take_tracker = tracker_go;
  assign take_request[0] = !tracker_go && request_open[0] && (!request_open[1] || !prefer_second);
  assign take_request[1] = !tracker_go && request_open[1] && (!request_open[0] || prefer_second);
  assign go = tracker_go || take_request != '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      prefer_second <= 1'b0;
    end
    else if (take_request != '0) begin
      prefer_second <= take_request[0];
    end
  end

  // POOL ENTRIES
  // Once no more than POOL_SPARE entries are free, a request is told that its
  // entry is a spare one, and one that would only wait is answered RETRY. Under
  // a backlog the waiters of a few busy lines would otherwise hold every entry
  // and leave one transaction running at a time.
  logic [POOL_PER_BANK-1:0] entry_free;
  logic                     pool_low;
  logic [POOL_PER_BANK-1:0] entry_pick;
  logic [3:0]               entry_index;
  logic [POOL_PER_BANK-1:0] entry_back;
  logic [FLIT_W-1:0]        chosen;
  logic [2:0]               chosen_op;
  logic                     give_entry;

  assign entry_pick = entry_free & (~entry_free + POOL_PER_BANK'(1));

  always_comb begin
    entry_index = '0;
    for (int entry = 0; entry < POOL_PER_BANK; entry++) begin
      if (entry_pick[entry]) begin
        entry_index = 4'(entry);
      end
    end
  end

  assign chosen = take_request[1] ? request_flit[1] : request_flit[0];
  assign chosen_op = chosen[RQ_OP_LSB +: 3];
  assign give_entry = !chosen_op[2] && entry_free != '0 && (!flush_active || chosen_op == OP_WB);

  always_comb begin
    for (int entry = 0; entry < POOL_PER_BANK; entry++) begin
      entry_back[entry] = (free_valid && free_mask[entry]) || (rel_valid && rel_entry && rel_txn[3:0] == 4'(entry));
    end
  end

  always_comb begin
    int free_count;
    free_count = 0;
    for (int entry = 0; entry < POOL_PER_BANK; entry++) begin
      free_count = free_count + int'(entry_free[entry]);
    end
    pool_low = free_count <= POOL_SPARE;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_free <= '1;
    end
    else if (take_request != '0 && give_entry) begin
      entry_free <= (entry_free & ~entry_pick) | entry_back;
    end
    else begin
      entry_free <= entry_free | entry_back;
    end
  end

  // PASS CHOICE
  logic [2:0]         pass_kind_next;
  logic [2:0]         pass_op_next;
  logic [LINE_W-1:0]  pass_line_next;
  logic [CORE_W-1:0]  pass_core_next;
  logic [TXN_W-1:0]   pass_txn_next;
  logic               pass_has_txn_next;
  logic [DATA_W-1:0]  pass_data_next;
  logic [3:0]         pass_cfg_reg_next;

  always_comb begin
    if (tracker_go) begin
      pass_kind_next = tracker_kind;
      pass_op_next = tracker_op;
      pass_core_next = tracker_core;
      pass_line_next = tracker_line;
      pass_txn_next = tracker_txn;
      pass_has_txn_next = 1'b1;
      pass_data_next = tracker_data;
      pass_cfg_reg_next = '0;
    end
    else begin
      pass_kind_next = chosen_op[2] ? chosen_op : PASS_CORE;
      pass_op_next = chosen_op;
      pass_core_next = chosen[RQ_CORE_LSB +: CORE_W];
      pass_line_next = chosen[RQ_LINE_LSB +: LINE_W];
      pass_txn_next = {2'(BANK), entry_index};
      pass_has_txn_next = give_entry;
      pass_data_next = chosen[RQ_DATA_LSB +: DATA_W];
      pass_cfg_reg_next = chosen[RQ_REG_LSB +: 4];
    end
  end

  logic [1:0][2:0] reserve;

  assign request_reserve[0] = (take_request[0] && !request_channel[0]) || (take_request[1] && !request_channel[1]);
  assign request_reserve[1] = (take_request[0] && request_channel[0]) || (take_request[1] && request_channel[1]);
  assign reserve[0] = tracker_go ? tracker_need[0] : 3'(request_reserve[0]);
  assign reserve[1] = tracker_go ? tracker_need[1] : 3'(request_reserve[1]);

  // ARBITRATION REGISTER
  logic               pass_valid;
  logic [2:0]         pass_kind;
  logic [2:0]         pass_op;
  logic [CORE_W-1:0]  pass_core;
  logic [LINE_W-1:0]  pass_line;
  logic [TXN_W-1:0]   pass_txn;
  logic               pass_has_txn;
  logic [DATA_W-1:0]  pass_data;
  logic [3:0]         pass_cfg_reg;
  logic               pass_clk;
  logic [TAG_W-1:0]   pass_victim_tag;
  logic [1:0]         pass_grants;
  logic [3*CORE_W-1:0] pass_grant_cores;
  logic               pass_error;

  always_ff @(posedge clk) begin
    if (reset) begin
      pass_valid <= 1'b0;
    end
    else begin
      pass_valid <= go;
    end
  end

  clock_gate u_pass_gate (
    .clk       (clk),
    .enable    (go),
    .scan_en   (scan_en),
    .gated_clk (pass_clk)
  );

  always_ff @(posedge pass_clk) begin
    pass_kind <= pass_kind_next;
    pass_op <= pass_op_next;
    pass_core <= pass_core_next;
    pass_line <= pass_line_next;
    pass_txn <= pass_txn_next;
    pass_has_txn <= pass_has_txn_next;
    pass_data <= pass_data_next;
    pass_cfg_reg <= pass_cfg_reg_next;
    pass_victim_tag <= tracker_go ? tracker_victim_tag : TAG_W'(pool_low) << 16;
    pass_grants <= tracker_go ? tracker_grants : '0;
    pass_grant_cores <= tracker_go ? tracker_grant_cores : '0;
    pass_error <= tracker_go && tracker_error;
  end

  // HUB REGISTER
  logic hub_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid <= 1'b0;
    end
    else begin
      in_valid <= pass_valid;
    end
  end

  // Reset, so that the bank's pins are known from the end of the reset on.
  clock_gate u_hub_gate (
    .clk       (clk),
    .enable    (pass_valid || reset),
    .scan_en   (scan_en),
    .gated_clk (hub_clk)
  );

  always_ff @(posedge hub_clk) begin
    if (reset) begin
      in_kind <= '0;
      in_op <= '0;
      in_core <= '0;
      in_line <= '0;
      in_txn <= '0;
      in_has_txn <= 1'b0;
      in_data <= '0;
      in_victim_tag <= '0;
      in_grants <= '0;
      in_grant_cores <= '0;
      in_error <= 1'b0;
      in_cfg_reg <= '0;
    end
    else begin
      in_kind <= pass_kind;
      in_op <= pass_op;
      in_core <= pass_core;
      in_line <= pass_line;
      in_txn <= pass_txn;
      in_has_txn <= pass_has_txn;
      in_data <= pass_data;
      in_victim_tag <= pass_victim_tag;
      in_grants <= pass_grants;
      in_grant_cores <= pass_grant_cores;
      in_error <= pass_error;
      in_cfg_reg <= pass_cfg_reg;
    end
  end

  // RESERVATIONS IN FLIGHT
  // The bank answers a pass exactly four edges after its input register, so
  // the places reserved for a pass meet its record in the record register.
  logic [STAGES-1:0]          stage_valid;
  logic [STAGES-1:0][1:0][2:0] stage_need;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
    end
    else begin
      stage_valid <= {stage_valid[STAGES-2:0], go};
    end
  end

  always_ff @(posedge clk) begin
    stage_need <= {stage_need[STAGES-2:0], reserve};
  end

  // RECORD REGISTER
  logic                record_clk;
  logic [1:0][3:0]     mask_next;

  always_comb begin
    for (int destination = 0; destination < 4; destination++) begin
      mask_next[0][destination] = rsp_valid && 3'(destination) < rsp_count && !rsp_cores[CORE_W*destination + 4];
      mask_next[1][destination] = rsp_valid && 3'(destination) < rsp_count && rsp_cores[CORE_W*destination + 4];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      record_mask <= '0;
      ready <= 1'b0;
    end
    else begin
      record_mask <= mask_next;
      ready <= bank_ready;
    end
  end

  clock_gate u_record_gate (
    .clk       (clk),
    .enable    (rsp_valid),
    .scan_en   (scan_en),
    .gated_clk (record_clk)
  );

  always_ff @(posedge record_clk) begin
    record_type <= rsp_type;
    record_cores <= rsp_cores;
    record_line <= rsp_line;
    record_data <= rsp_data;
  end

  // UNUSED PLACES
  for (genvar channel = 0; channel < 2; channel++) begin : g_release
    logic [2:0] used;

    always_comb begin
      used = '0;
      for (int destination = 0; destination < 4; destination++) begin
        used = used + 3'(record_mask[channel][destination]);
      end
    end

    assign release_unused[channel] = stage_valid[STAGES-1] ? stage_need[STAGES-1][channel] - used : '0;
  end

endmodule
