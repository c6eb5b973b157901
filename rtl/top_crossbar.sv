// Bank crossbar with the tracker request queue, the response places and the hub's own answers.
module top_crossbar
  import dir_pkg::*;
(
  input  logic                               clk,
  input  logic                               reset,
  input  logic                               scan_en,
  input  logic                               flush_active,

  // TRACKER REQUESTS
  input  logic                               treq_valid,
  input  logic [2:0]                         treq_kind,
  input  logic [2:0]                         treq_op,
  input  logic [CORE_W-1:0]                  treq_core,
  input  logic [LINE_W-1:0]                  treq_line,
  input  logic [TXN_W-1:0]                   treq_txn,
  input  logic [DATA_W-1:0]                  treq_data,
  input  logic [TAG_W-1:0]                   treq_victim_tag,
  input  logic [1:0]                         treq_grants,
  input  logic [3*CORE_W-1:0]                treq_grant_cores,
  input  logic                               treq_error,
  output logic                               treq_credit,

  // REQUEST CHANNEL QUEUE HEADS
  input  logic [1:0][BANKS:0]                request_valid,
  input  logic [1:0][BANKS:0][FLIT_W-1:0]    request_flit,
  input  logic [1:0][BANKS:0][SET_W-1:0]     request_set,
  input  logic [1:0][BANKS:0]                request_channel,
  input  logic [1:0][BANKS:0]                request_to_tracker,
  output logic [1:0][BANKS:0]                request_pop,

  // RETURNS FROM THE TRACKER
  input  logic [BANKS-1:0]                   msg_credit,
  input  logic                               free_valid,
  input  logic [TXNS-1:0]                    free_mask,

  // TRACKER CONFIGURATION PORT
  output logic                               cfg_valid,
  output logic                               cfg_write,
  output logic [3:0]                         cfg_reg,
  output logic [DATA_W-1:0]                  cfg_data,
  output logic [CORE_W-1:0]                  cfg_core,

  // HUB TO BANKS
  output logic [BANKS-1:0]                   in_valid,
  output logic [BANKS-1:0][2:0]              in_kind,
  output logic [BANKS-1:0][2:0]              in_op,
  output logic [BANKS-1:0][CORE_W-1:0]       in_core,
  output logic [BANKS-1:0][LINE_W-1:0]       in_line,
  output logic [BANKS-1:0][TXN_W-1:0]        in_txn,
  output logic [BANKS-1:0]                   in_has_txn,
  output logic [BANKS-1:0][DATA_W-1:0]       in_data,
  output logic [BANKS-1:0][TAG_W-1:0]        in_victim_tag,
  output logic [BANKS-1:0][1:0]              in_grants,
  output logic [BANKS-1:0][3*CORE_W-1:0]     in_grant_cores,
  output logic [BANKS-1:0]                   in_error,
  output logic [BANKS-1:0][3:0]              in_cfg_reg,

  // BANKS TO HUB
  input  logic [BANKS-1:0]                   bank_ready,
  input  logic [BANKS-1:0]                   rsp_valid,
  input  logic [BANKS-1:0][3:0]              rsp_type,
  input  logic [BANKS-1:0][2:0]              rsp_count,
  input  logic [BANKS-1:0][4*CORE_W-1:0]     rsp_cores,
  input  logic [BANKS-1:0][LINE_W-1:0]       rsp_line,
  input  logic [BANKS-1:0][DATA_W-1:0]       rsp_data,
  input  logic [BANKS-1:0]                   rel_valid,
  input  logic [BANKS-1:0]                   rel_entry,
  input  logic [BANKS-1:0][TXN_W-1:0]        rel_txn,
  output logic                               banks_ready,

  // RESPONSE RECORDS TO THE EGRESS
  input  logic [1:0]                         emitted,
  output logic [1:0][BANKS:0][3:0]           source_mask,
  output logic [BANKS:0][3:0]                source_type,
  output logic [BANKS:0][4*CORE_W-1:0]       source_cores,
  output logic [BANKS:0][LINE_W-1:0]         source_line,
  output logic [BANKS:0][DATA_W-1:0]         source_data
);

  localparam int HUB    = BANKS;   // queue and egress source of the hub itself
  localparam int FREE_W = $clog2(RSP_QUEUE + 1);

  // TRACKER REQUEST QUEUE
  // The response places that a request needs are counted on its way in.
  localparam int TREQ_W = 6 + 3 + 3 + CORE_W + LINE_W + TXN_W + DATA_W + TAG_W + 2 + 3 * CORE_W + 1;

  logic [1:0][2:0]            treq_need;
  logic                       head_valid;
  logic [TREQ_W-1:0]          head;
  logic                       head_pop;
  logic [1:0][2:0]            head_need;
  logic [2:0]                 head_kind;
  logic [2:0]                 head_op;
  logic [CORE_W-1:0]          head_core;
  logic [LINE_W-1:0]          head_line;
  logic [TXN_W-1:0]           head_txn;
  logic [DATA_W-1:0]          head_data;
  logic [TAG_W-1:0]           head_victim_tag;
  logic [1:0]                 head_grants;
  logic [3*CORE_W-1:0]        head_grant_cores;
  logic                       head_error;

  always_comb begin
    for (int channel = 0; channel < 2; channel++) begin
      treq_need[channel] = 3'(treq_core[4] == channel[0]);
      for (int reader = 0; reader < 3; reader++) begin
        if (treq_kind == TREQ_UPDATE && 2'(reader) < treq_grants && treq_grant_cores[CORE_W*reader + 4] == channel[0]) begin
          treq_need[channel] = treq_need[channel] + 3'd1;
        end
      end
    end
  end

  top_sync_fifo #(
    .WIDTH (TREQ_W),
    .DEPTH (TREQ_QUEUE)
  ) u_treq_queue (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .write_valid (treq_valid),
    .write_data  ({treq_need, treq_kind, treq_op, treq_core, treq_line, treq_txn, treq_data, treq_victim_tag, treq_grants, treq_grant_cores, treq_error}),
    .read_valid  (head_valid),
    .read_data   (head),
    .pop         (head_pop)
  );

  assign {head_need, head_kind, head_op, head_core, head_line, head_txn, head_data, head_victim_tag, head_grants, head_grant_cores, head_error} = head;

  always_ff @(posedge clk) begin
    if (reset) begin
      treq_credit <= 1'b0;
    end
    else begin
      treq_credit <= head_pop;
    end
  end

  // RESPONSE PLACES
  // The queue head takes its places first. The lanes (banks 0 to 3, then
  // the hub) follow in a rotating order, and the lane at position k of it
  // must leave room for the k lanes ahead, so no more places are promised
  // than are free.
  localparam int LANES = BANKS + 1;

  logic [1:0][FREE_W-1:0]      places_free;
  logic [1:0][FREE_W:0]        head_claim;
  logic                        tracker_places_open;
  logic [LANES-1:0][1:0]       position_open;
  logic [LANES-1:0]            lead;            // one-hot, the lane at position 0
  logic [BANKS:0][1:0]         places_open;

  always_comb begin
    for (int channel = 0; channel < 2; channel++) begin
      head_claim[channel] = head_valid ? (FREE_W+1)'(head_need[channel]) : '0;
      for (int position = 0; position < LANES; position++) begin
        position_open[position][channel] = (FREE_W+1)'(places_free[channel]) > head_claim[channel] + (FREE_W+1)'(position);
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      places_open[lane] = '0;
      for (int position = 0; position < LANES; position++) begin
        if (lead[(lane + LANES - position) % LANES]) begin
          places_open[lane] = places_open[lane] | position_open[position];
        end
      end
    end
  end

  assign tracker_places_open = (FREE_W+1)'(places_free[0]) >= head_claim[0] && (FREE_W+1)'(places_free[1]) >= head_claim[1];

  // LANE ORDER
  // The lead stays on a lane while its request waits, so one place beyond
  // the head's claim is enough for it however slowly the channels drain.
  logic [LANES-1:0] lane_waiting;
  logic [LANES-1:0] lane_took;
  logic             lead_stays;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_waiting[lane] = request_valid[0][lane] || request_valid[1][lane];
      lane_took[lane] = request_pop[0][lane] || request_pop[1][lane];
    end
  end

  assign lead_stays = (lead & lane_waiting & ~lane_took) != '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      lead <= LANES'(1);
    end
    else if (!lead_stays) begin
      lead <= {lead[LANES-2:0], lead[LANES-1]};
    end
  end

  // BANK LANES
  logic [BANKS-1:0]           take_tracker;
  logic [BANKS-1:0][1:0]      request_reserve;
  logic [BANKS-1:0][1:0][2:0] release_unused;
  logic [BANKS-1:0]           lane_ready;
  logic [BANKS-1:0][1:0][3:0] record_mask;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_lane
    top_bank_lane #(
      .BANK (bank)
    ) u_lane (
      .clk                 (clk),
      .reset               (reset),
      .scan_en             (scan_en),
      .flush_active        (flush_active),
      .tracker_valid       (head_valid && head_kind != TREQ_RSP && head_line[LINE_BANK_LSB +: 2] == 2'(bank)),
      .tracker_kind        (head_kind),
      .tracker_op          (head_op),
      .tracker_core        (head_core),
      .tracker_line        (head_line),
      .tracker_txn         (head_txn),
      .tracker_data        (head_data),
      .tracker_victim_tag  (head_victim_tag),
      .tracker_grants      (head_grants),
      .tracker_grant_cores (head_grant_cores),
      .tracker_error       (head_error),
      .tracker_need        (head_need),
      .tracker_places_open (tracker_places_open),
      .take_tracker        (take_tracker[bank]),
      .request_valid       ({request_valid[1][bank], request_valid[0][bank]}),
      .request_flit        ({request_flit[1][bank], request_flit[0][bank]}),
      .request_set         ({request_set[1][bank], request_set[0][bank]}),
      .request_channel     ({request_channel[1][bank], request_channel[0][bank]}),
      .places_open         (places_open[bank]),
      .take_request        ({request_pop[1][bank], request_pop[0][bank]}),
      .request_reserve     (request_reserve[bank]),
      .release_unused      (release_unused[bank]),
      .msg_credit          (msg_credit[bank]),
      .free_valid          (free_valid),
      .free_mask           (free_mask[bank*16 +: POOL_PER_BANK]),
      .in_valid            (in_valid[bank]),
      .in_kind             (in_kind[bank]),
      .in_op               (in_op[bank]),
      .in_core             (in_core[bank]),
      .in_line             (in_line[bank]),
      .in_txn              (in_txn[bank]),
      .in_has_txn          (in_has_txn[bank]),
      .in_data             (in_data[bank]),
      .in_victim_tag       (in_victim_tag[bank]),
      .in_grants           (in_grants[bank]),
      .in_grant_cores      (in_grant_cores[bank]),
      .in_error            (in_error[bank]),
      .in_cfg_reg          (in_cfg_reg[bank]),
      .bank_ready          (bank_ready[bank]),
      .rsp_valid           (rsp_valid[bank]),
      .rsp_type            (rsp_type[bank]),
      .rsp_count           (rsp_count[bank]),
      .rsp_cores           (rsp_cores[bank]),
      .rsp_line            (rsp_line[bank]),
      .rsp_data            (rsp_data[bank]),
      .rel_valid           (rel_valid[bank]),
      .rel_entry           (rel_entry[bank]),
      .rel_txn             (rel_txn[bank]),
      .ready               (lane_ready[bank]),
      .record_mask         (record_mask[bank]),
      .record_type         (source_type[bank]),
      .record_cores        (source_cores[bank]),
      .record_line         (source_line[bank]),
      .record_data         (source_data[bank])
    );

    assign source_mask[0][bank] = record_mask[bank][0];
    assign source_mask[1][bank] = record_mask[bank][1];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      banks_ready <= 1'b0;
    end
    else begin
      banks_ready <= &lane_ready;
    end
  end

  // HUB ANSWERS
  // The hub answers the tracker's own responses, unknown ops (ERR) and
  // configuration accesses of an unknown target (CFG_ACK of zero), and it
  // passes tracker accesses on to the tracker, one at a time.
  logic       tracker_answer;
  logic [1:0] local_open;
  logic [1:0] local_to_tracker;
  logic [1:0] local_take;
  logic       local_prefer_second;
  logic       cfg_busy;

  assign tracker_answer = head_valid && head_kind == TREQ_RSP && tracker_places_open;

  for (genvar channel = 0; channel < 2; channel++) begin : g_local
    assign local_to_tracker[channel] = request_to_tracker[channel][HUB];
    assign local_open[channel] = request_valid[channel][HUB] && (local_to_tracker[channel] ? !cfg_busy : !tracker_answer && places_open[HUB][request_channel[channel][HUB]]);
  end

  assign local_take[0] = local_open[0] && (!local_open[1] || !local_prefer_second);
  assign local_take[1] = local_open[1] && (!local_open[0] || local_prefer_second);
  assign request_pop[0][HUB] = local_take[0];
  assign request_pop[1][HUB] = local_take[1];
  assign head_pop = take_tracker != '0 || tracker_answer;

  logic [FLIT_W-1:0] local_flit;
  logic              local_channel;
  logic              local_answer;
  logic              local_cfg;
  logic [2:0]        local_op;

  assign local_flit = local_take[1] ? request_flit[1][HUB] : request_flit[0][HUB];
  assign local_op = local_flit[RQ_OP_LSB +: 3];
  assign local_channel = local_take[1] ? request_channel[1][HUB] : request_channel[0][HUB];
  assign local_cfg = (local_take[0] && local_to_tracker[0]) || (local_take[1] && local_to_tracker[1]);
  assign local_answer = local_take != '0 && !local_cfg;

  always_ff @(posedge clk) begin
    if (reset) begin
      local_prefer_second <= 1'b0;
      cfg_busy <= 1'b0;
    end
    else begin
      if (local_take != '0) begin
        local_prefer_second <= local_take[0];
      end
      cfg_busy <= local_cfg || (cfg_busy && !(tracker_answer && head_op == RSP_CFG_ACK[2:0]));
    end
  end

  // TRACKER CONFIGURATION REGISTER
  logic cfg_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_valid <= 1'b0;
    end
    else begin
      cfg_valid <= local_cfg;
    end
  end

  clock_gate u_cfg_gate (
    .clk       (clk),
    .enable    (local_cfg || reset),
    .scan_en   (scan_en),
    .gated_clk (cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    if (reset) begin
      cfg_write <= 1'b0;
      cfg_reg <= '0;
      cfg_data <= '0;
      cfg_core <= '0;
    end
    else begin
      cfg_write <= local_op == OP_CFG_WR;
      cfg_reg <= local_flit[RQ_REG_LSB +: 4];
      cfg_data <= local_flit[RQ_DATA_LSB +: DATA_W];
      cfg_core <= local_flit[RQ_CORE_LSB +: CORE_W];
    end
  end

  // HUB RECORD
  logic        hub_go;
  logic        hub_clk;

  assign hub_go = tracker_answer || local_answer;

  always_ff @(posedge clk) begin
    if (reset) begin
      source_mask[0][HUB] <= '0;
      source_mask[1][HUB] <= '0;
    end
    else begin
      source_mask[0][HUB] <= {3'b000, hub_go && !(tracker_answer ? head_core[4] : local_channel)};
      source_mask[1][HUB] <= {3'b000, hub_go && (tracker_answer ? head_core[4] : local_channel)};
    end
  end

  clock_gate u_hub_gate (
    .clk       (clk),
    .enable    (hub_go),
    .scan_en   (scan_en),
    .gated_clk (hub_clk)
  );

  always_ff @(posedge hub_clk) begin
    if (tracker_answer) begin
      source_type[HUB] <= {1'b0, head_op};
      source_cores[HUB] <= {(3 * CORE_W)'(0), head_core};
      source_line[HUB] <= head_line;
      source_data[HUB] <= head_data;
    end
    else begin
      source_type[HUB] <= local_op[1] ? RSP_ERR : RSP_CFG_ACK;
      source_cores[HUB] <= {(3 * CORE_W)'(0), local_flit[RQ_CORE_LSB +: CORE_W]};
      source_line[HUB] <= local_op[1] ? local_flit[RQ_LINE_LSB +: LINE_W] : '0;
      source_data[HUB] <= '0;
    end
  end

  // PLACE COUNTERS
  // Everything known from flops is summed first; the late arbitration
  // results then pick the tracker's share and subtract one place per
  // request taken.
  logic [1:0][FREE_W+1:0] settled;
  logic [1:0][FREE_W+1:0] settled_less_head;
  logic [1:0][2:0]        requests_taken;
  logic                   head_taken;

  assign head_taken = take_tracker != '0 || tracker_answer;

  always_comb begin
    for (int channel = 0; channel < 2; channel++) begin
      settled[channel] = (FREE_W+2)'(places_free[channel]) + (FREE_W+2)'(emitted[channel]);
      for (int bank = 0; bank < BANKS; bank++) begin
        settled[channel] = settled[channel] + (FREE_W+2)'(release_unused[bank][channel]);
      end
      settled_less_head[channel] = settled[channel] - (FREE_W+2)'(head_need[channel]);
      requests_taken[channel] = 3'(local_answer && local_channel == channel[0]);
      for (int bank = 0; bank < BANKS; bank++) begin
        requests_taken[channel] = requests_taken[channel] + 3'(request_reserve[bank][channel]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int channel = 0; channel < 2; channel++) begin
      if (reset) begin
        places_free[channel] <= FREE_W'(RSP_QUEUE);
      end
      else begin
        places_free[channel] <= FREE_W'((head_taken ? settled_less_head[channel] : settled[channel]) - (FREE_W+2)'(requests_taken[channel]));
      end
    end
  end

endmodule
