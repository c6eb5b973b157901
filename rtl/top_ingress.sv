// Request channel ingress with its port register and a shared buffer of one virtual queue per bank.
module top_ingress
  import dir_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          scan_en,
  input  logic                          banks_ready,
  input  logic                          flush_sent,

  input  logic                          port_valid,
  input  logic [FLIT_W-1:0]             port_flit,
  output logic                          port_credit,

  // Queues 0 to 3 feed the banks; queue 4 holds the requests the hub answers
  // or sends to the tracker.
  output logic [BANKS:0]                candidate_valid,
  output logic [BANKS:0][FLIT_W-1:0]    candidate_flit,
  output logic [BANKS:0][SET_W-1:0]     candidate_set,
  output logic [BANKS:0]                candidate_channel,   // response channel of the requester
  output logic [BANKS:0]                candidate_to_tracker,
  input  logic [BANKS:0]                pop
);

  localparam int QUEUES     = BANKS + 1;
  localparam int SLOT_W     = $clog2(REQ_BUFFER);
  localparam int STORE_W    = FLIT_W - RQ_REG_LSB;     // bits [95:4]
  localparam int QUEUE_W    = $clog2(QUEUES);
  localparam int OP_AT      = RQ_OP_LSB - RQ_REG_LSB;
  localparam int CHANNEL_AT = RQ_CORE_LSB + 4 - RQ_REG_LSB;
  localparam int SET_AT     = RQ_LINE_LSB + LINE_SET_LSB - RQ_REG_LSB;
  localparam int TARGET_AT  = RQ_TGT_LSB - RQ_REG_LSB;

  // OPEN CORES
  // One flag per core of this channel, at {core[7:5], core[3:0]}. FLUSH_OPEN
  // sets its core's flag only once FLUSH has left the slice, since an earlier
  // one was sent before the reset. FLUSH_OPEN and every flit of a core whose
  // flag is clear are dropped here without an answer, and their credits are
  // returned.
  localparam int OPEN_CORES = CORES / 2;

  logic [OPEN_CORES-1:0]         core_open;
  logic [$clog2(OPEN_CORES)-1:0] port_index;
  logic                          port_marker;
  logic                          port_keep;
  logic                          dropped;

  assign port_index = {port_flit[RQ_CORE_LSB+5 +: 3], port_flit[RQ_CORE_LSB +: 4]};
  assign port_marker = port_flit[RQ_OP_LSB +: 3] == OP_FLUSH_OPEN;
  assign port_keep = core_open[port_index] && !port_marker;

  always_ff @(posedge clk) begin
    if (reset) begin
      core_open <= '0;
    end
    else if (port_valid && port_marker && flush_sent) begin
      core_open[port_index] <= 1'b1;
    end
  end

  // PORT REGISTER
  logic               arrival_valid;
  logic [STORE_W-1:0] arrival;
  logic               arrival_clk;
  logic [QUEUE_W-1:0] arrival_queue;
  logic               arrival_to_tracker;
  logic [2:1]         arrival_op;
  logic [2:0]         arrival_target;

  always_ff @(posedge clk) begin
    if (reset) begin
      arrival_valid <= 1'b0;
      dropped <= 1'b0;
    end
    else begin
      arrival_valid <= port_valid && port_keep;
      dropped <= port_valid && !port_keep;
    end
  end

  clock_gate u_port_gate (
    .clk       (clk),
    .enable    (port_valid),
    .scan_en   (scan_en),
    .gated_clk (arrival_clk)
  );

  always_ff @(posedge arrival_clk) begin
    arrival <= port_flit[FLIT_W-1:RQ_REG_LSB];
  end

  // QUEUE OF THE ARRIVAL
  // Coherence requests go by line bank, configuration by target; tracker
  // targets, unknown targets and op 7 go to the hub's own queue.
  assign arrival_op = arrival[OP_AT+1 +: 2];
  assign arrival_target = arrival[TARGET_AT +: 3];

  always_comb begin
    if (!arrival_op[2]) begin
      arrival_queue = QUEUE_W'(arrival[RQ_LINE_LSB+LINE_BANK_LSB-RQ_REG_LSB +: 2]);
    end
    else if (!arrival_op[1] && !arrival_target[2]) begin
      arrival_queue = QUEUE_W'(arrival_target[1:0]);
    end
    else begin
      arrival_queue = QUEUE_W'(BANKS);
    end
  end

  assign arrival_to_tracker = !arrival_op[1] && arrival_target == CFG_TRACKER;

  // SLOT ALLOCATION
  logic [REQ_BUFFER-1:0] slot_used;
  logic [SLOT_W-1:0]     write_slot;

  always_comb begin
    write_slot = '0;
    for (int slot = REQ_BUFFER - 1; slot >= 0; slot--) begin
      if (!slot_used[slot]) begin
        write_slot = SLOT_W'(slot);
      end
    end
  end

  // SLOTS
  // Every arrival is written to the free slot, even one that leaves at once;
  // only the slot flags and the links depend on the late arbitration result.
  logic [STORE_W-1:0] slot_data [REQ_BUFFER];

  for (genvar slot = 0; slot < REQ_BUFFER; slot++) begin : g_slot
    logic slot_clk;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (arrival_valid && write_slot == SLOT_W'(slot)),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    logic [STORE_W-1:0] stored;

    always_ff @(posedge slot_clk) begin
      stored <= arrival;
    end

    assign slot_data[slot] = stored;
  end

  // QUEUE HEADS
  logic [QUEUES-1:0]     queue_busy;  // queue holds at least one flit
  logic [SLOT_W-1:0]     head [QUEUES];
  logic [SLOT_W-1:0]     tail [QUEUES];
  logic [SLOT_W-1:0]     next_slot [REQ_BUFFER];

  for (genvar queue = 0; queue < QUEUES; queue++) begin : g_candidate
    assign candidate_valid[queue] = queue_busy[queue] || (arrival_valid && arrival_queue == QUEUE_W'(queue));
    assign candidate_flit[queue] = {queue_busy[queue] ? slot_data[head[queue]] : arrival, RQ_REG_LSB'(0)};
  end

  // QUEUE UPDATE
  logic bypass;
  logic push;

  assign bypass = arrival_valid && !queue_busy[arrival_queue] && pop[arrival_queue];
  assign push = arrival_valid && !bypass;

  for (genvar queue = 0; queue < QUEUES; queue++) begin : g_queue
    logic push_here;
    logic pop_here;
    logic last;

    assign push_here = push && arrival_queue == QUEUE_W'(queue);
    assign pop_here = pop[queue] && queue_busy[queue];
    assign last = head[queue] == tail[queue];

    always_ff @(posedge clk) begin
      if (reset) begin
        queue_busy[queue] <= 1'b0;
      end
      else begin
        queue_busy[queue] <= push_here || (queue_busy[queue] && !(pop_here && last));
      end
    end

    always_ff @(posedge clk) begin
      if (push_here && (!queue_busy[queue] || (pop_here && last))) begin
        head[queue] <= write_slot;
      end
      else if (pop_here) begin
        head[queue] <= next_slot[head[queue]];
      end
    end

    always_ff @(posedge clk) begin
      if (push_here) begin
        tail[queue] <= write_slot;
      end
    end

    // The set and channel of the head are also kept in flops, because the
    // bank arbitration decides on them before the head's slot is read.
    logic [SET_W-1:0]  head_set;
    logic              head_channel;
    logic              head_to_tracker;
    logic [SLOT_W-1:0] following;

    assign following = next_slot[head[queue]];

    always_ff @(posedge clk) begin
      if (push_here && (!queue_busy[queue] || (pop_here && last))) begin
        head_set <= arrival[SET_AT +: SET_W];
        head_channel <= arrival[CHANNEL_AT];
        head_to_tracker <= arrival_to_tracker;
      end
      else if (pop_here) begin
        head_set <= slot_data[following][SET_AT +: SET_W];
        head_channel <= slot_data[following][CHANNEL_AT];
        head_to_tracker <= !slot_data[following][OP_AT + 1] && slot_data[following][TARGET_AT +: 3] == CFG_TRACKER;
      end
    end

    assign candidate_set[queue] = queue_busy[queue] ? head_set : arrival[SET_AT +: SET_W];
    assign candidate_channel[queue] = queue_busy[queue] ? head_channel : arrival[CHANNEL_AT];
    assign candidate_to_tracker[queue] = queue_busy[queue] ? head_to_tracker : arrival_to_tracker;
  end

  always_ff @(posedge clk) begin
    if (push && queue_busy[arrival_queue]) begin
      next_slot[tail[arrival_queue]] <= write_slot;
    end
  end

  // SLOT FLAGS
  for (genvar slot = 0; slot < REQ_BUFFER; slot++) begin : g_used
    logic freed;

    always_comb begin
      freed = 1'b0;
      for (int queue = 0; queue < QUEUES; queue++) begin
        if (pop[queue] && queue_busy[queue] && head[queue] == SLOT_W'(slot)) begin
          freed = 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        slot_used[slot] <= 1'b0;
      end
      else if (push && write_slot == SLOT_W'(slot)) begin
        slot_used[slot] <= 1'b1;
      end
      else if (freed) begin
        slot_used[slot] <= 1'b0;
      end
    end
  end

  // QUIET TIME PACING
  // Cores that have not seen the reset keep sending into the drop. After the
  // first QUIET_FREE drops of the quiet time, which cover what the mesh holds,
  // a dropped flit's credit comes back only every QUIET_PACE cycles, so the
  // cores build no large backlog of lost requests before FLUSH.
  localparam int QUIET_FREE = 64;
  localparam int QUIET_PACE = 32;

  logic                           quiet;
  logic [$clog2(QUIET_FREE):0]    quiet_drops;
  logic [$clog2(REQ_BUFFER):0]    held;
  logic [$clog2(QUIET_PACE)-1:0]  pace;
  logic                           hold;
  logic                           release_held;

  assign quiet = banks_ready && !flush_sent;
  assign hold = dropped && quiet && quiet_drops == ($clog2(QUIET_FREE)+1)'(QUIET_FREE);
  assign release_held = held != '0 && (!quiet || pace == '1);

  always_ff @(posedge clk) begin
    if (reset) begin
      quiet_drops <= '0;
      held <= '0;
      pace <= '0;
    end
    else begin
      if (dropped && quiet && !hold) begin
        quiet_drops <= quiet_drops + 1'b1;
      end
      held <= held + ($clog2(REQ_BUFFER)+1)'(hold) - ($clog2(REQ_BUFFER)+1)'(release_held);
      pace <= pace + 1'b1;
    end
  end

  // CREDITS
  logic [2:0] leaves;

  always_comb begin
    leaves = 3'(dropped && !hold) + 3'(release_held);
    for (int queue = 0; queue < QUEUES; queue++) begin
      leaves = leaves + 3'(pop[queue]);
    end
  end

  top_credit_return #(
    .PLACES  (REQ_BUFFER),
    .LEAVE_W (3)
  ) u_credit (
    .clk         (clk),
    .reset       (reset),
    .banks_ready (banks_ready),
    .leaves      (leaves),
    .credit      (port_credit)
  );

endmodule
