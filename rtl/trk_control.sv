// Transaction entries: bank messages, waiting lists, completion and the requests to the crossbar.
module trk_control (
  input  logic              clk,
  input  logic              reset,

  // MESSAGE QUEUE HEADS
  input  logic [3:0]        head_valid,
  input  logic [3:0][3:0]   head_kind,
  input  logic [3:0][3:0]   head_entry_local,
  input  logic [3:0]        head_has_txn,
  input  logic [3:0][2:0]   head_op,
  input  logic [3:0][7:0]   head_core,
  input  logic [3:0][41:0]  head_line,
  input  logic [3:0][31:0]  head_data,
  input  logic [3:0][26:0]  head_victim_tag,
  input  logic [3:0]        head_recall,
  input  logic [3:0][3:0]   head_granted,
  input  logic [3:0][8:0]   head_count,
  input  logic [3:0][15:0]  head_segments,
  output logic [3:0]        pop,

  // PAYLOAD MEMORY
  output logic              payload_write_a,
  output logic [5:0]        payload_write_a_entry,
  output logic [63:0]       payload_write_a_data,
  output logic              payload_write_b,
  output logic [5:0]        payload_write_b_entry,
  output logic [63:0]       payload_write_b_data,
  output logic              payload_read_request,
  output logic [5:0]        payload_read_entry,
  input  logic              payload_read_grant,
  input  logic [52:0]       payload_read_a,
  input  logic [58:0]       payload_read_b,

  // ACK COUNTERS
  output logic              ack_load,
  output logic [5:0]        ack_load_entry,
  output logic [8:0]        ack_load_count,
  output logic [63:0]       ack_waiting,
  input  logic [63:0]       ack_zero,
  input  logic [63:0]       ack_flagged,

  // INVALIDATION SENDER
  output logic              inv_load,
  output logic [5:0]        inv_load_entry,
  output logic [15:0]       inv_load_segments,
  output logic [1:0]        inv_load_type,
  output logic [63:0]       inv_open,
  input  logic [63:0]       inv_busy,

  // FABRIC
  output logic [63:0]       fabric_want_write,
  output logic [63:0]       fabric_want_read,
  input  logic              fabric_start,
  input  logic [5:0]        fabric_start_entry,
  input  logic              fabric_start_write,
  input  logic              fabric_down,
  input  logic              fabric_response,
  input  logic [5:0]        fabric_response_entry,
  input  logic              fabric_response_write,
  input  logic              fabric_response_error,
  input  logic [31:0]       fabric_response_version,
  output logic              fabric_error,

  // OWN RESPONSES
  input  logic              own_valid,
  input  logic [2:0]        own_type,
  input  logic [7:0]        own_core,
  input  logic [41:0]       own_line,
  input  logic [31:0]       own_data,
  output logic              own_pop,
  output logic              retry_push,
  output logic [7:0]        retry_core,
  output logic [41:0]       retry_line,
  input  logic              retry_space,

  // FLUSH
  input  logic              flush_start,
  input  logic              banks_ready,
  output logic              flush_active,

  // CROSSBAR
  output logic              treq_valid,
  output logic [2:0]        treq_kind,
  output logic [2:0]        treq_op,
  output logic [7:0]        treq_core,
  output logic [41:0]       treq_line,
  output logic [5:0]        treq_txn,
  output logic [31:0]       treq_data,
  output logic [26:0]       treq_victim_tag,
  output logic [1:0]        treq_grants,
  output logic [23:0]       treq_grant_cores,
  output logic              treq_error,
  input  logic              treq_credit,
  output logic              free_valid,
  output logic [63:0]       free_mask
);

  import dir_pkg::*;

  // ENTRY STATES
  localparam logic [2:0] ENTRY_FREE    = 3'd0;
  localparam logic [2:0] ENTRY_OPEN    = 3'd1;  // transaction running
  localparam logic [2:0] ENTRY_HELD    = 3'd2;  // transaction queued behind another on its line
  localparam logic [2:0] ENTRY_WAITING = 3'd3;  // deferred request queued on its line
  localparam logic [2:0] ENTRY_PARKED  = 3'd4;  // request waiting for an eviction or for its bank
  localparam logic [2:0] ENTRY_READY   = 3'd5;  // replay to send
  localparam logic [2:0] ENTRY_SENT    = 3'd6;  // update, replay or EVDONE at the bank
  localparam logic [2:0] ENTRY_RELEASE = 3'd7;  // waiting list to hand on, then free

  // TRANSACTION KINDS
  localparam logic [2:0] KIND_MISS  = 3'd0;
  localparam logic [2:0] KIND_INVAL = 3'd1;
  localparam logic [2:0] KIND_WB    = 3'd2;
  localparam logic [2:0] KIND_EVICT = 3'd3;
  localparam logic [2:0] KIND_FLUSH = 3'd4;

  // PASSES AT THE BANK
  localparam logic [1:0] SENT_UPDATE = 2'd0;
  localparam logic [1:0] SENT_REPLAY = 2'd1;
  localparam logic [1:0] SENT_EVDONE = 2'd2;

  // CROSSBAR REQUEST JOBS
  localparam logic [2:0] JOB_ACK    = 3'd0;  // matched writer's answer, read ahead of the final pass
  localparam logic [2:0] JOB_UPDATE = 3'd1;
  localparam logic [2:0] JOB_WB_END = 3'd2;  // WB_ACK or ERR that ends the writeback of a core not listed
  localparam logic [2:0] JOB_EVDONE = 3'd3;
  localparam logic [2:0] JOB_REPLAY = 3'd4;

  localparam logic [2:0] BUILD_IDLE  = 3'd0;
  localparam logic [2:0] BUILD_CHECK = 3'd1;
  localparam logic [2:0] BUILD_GRANT = 3'd2;
  localparam logic [2:0] BUILD_READ  = 3'd3;
  localparam logic [2:0] BUILD_DATA  = 3'd4;
  localparam logic [2:0] BUILD_ANSWER = 3'd5;

  localparam logic [1:0] FLUSH_IDLE  = 2'd0;
  localparam logic [1:0] FLUSH_ARMED = 2'd1;
  localparam logic [1:0] FLUSH_RUN   = 2'd2;

  localparam logic [63:0] POOL_ENTRIES = 64'h7FFF_7FFF_7FFF_7FFF;
  localparam logic [5:0]  FLUSH_ENTRY = 6'(FLUSH_TXN);

  function automatic logic [3:0] encode16(input logic [15:0] onehot);
    logic [3:0] index;
    index = '0;
    for (int i = 0; i < 16; i++) begin
      index = index | ({4{onehot[i]}} & 4'(i));
    end
    return index;
  endfunction

  function automatic logic [5:0] encode64(input logic [63:0] onehot);
    logic [5:0] index;
    index = '0;
    for (int i = 0; i < 64; i++) begin
      index = index | ({6{onehot[i]}} & 6'(i));
    end
    return index;
  endfunction

  // ENTRY REGISTERS
  logic [63:0][2:0]  entry_state;
  logic [63:0][2:0]  entry_kind;
  logic [63:0][33:0] entry_line;      // line bits [41:8]
  logic [63:0][7:0]  entry_core;
  logic [63:0]       entry_rds;
  logic [63:0][3:0]  entry_blocker;   // entry of the same bank that it queues behind
  logic [63:0][1:0]  entry_slot;      // position in a grouped grant, 0 when none
  logic [63:0][1:0]  entry_sent;
  logic [63:0]       park_for_bank;
  logic [63:0]       handoff;
  logic [63:0]       ending;
  logic [63:0]       read_pending;
  logic [63:0]       read_out;
  logic [63:0]       write_pending;
  logic [63:0]       write_out;
  logic [63:0]       write_matched;   // the write is a matched writeback
  logic [63:0]       wb_matched;
  logic [63:0]       wb_ack_due;
  logic [63:0]       txn_error;
  logic [63:0]       response_failed; // an error response came back, so a matched writer gets ERR
  logic [63:0]       writer_listed;   // a writeback whose owner's entry the bank holds busy
  logic [63:0][15:0] older;           // entries of the same bank queued earlier
  logic [3:0][3:0]   evict_waiter;
  logic [63:0]       moved_out;       // the final pass has taken the line's waiters
  logic [63:0]       evict_hold;      // request waiting for its eviction, until its EVDONE outcome

  logic [63:0][2:0]  state_next;
  logic [63:0][2:0]  kind_next;
  logic [63:0]       rds_next;
  logic [63:0][3:0]  blocker_next;
  logic [63:0][1:0]  slot_next;
  logic [63:0][1:0]  sent_next;
  logic [63:0]       park_next;
  logic [63:0]       handoff_next;
  logic [63:0]       ending_next;
  logic [63:0]       read_pending_next;
  logic [63:0]       read_out_next;
  logic [63:0]       write_pending_next;
  logic [63:0]       write_out_next;
  logic [63:0]       write_matched_next;
  logic [63:0]       wb_matched_next;
  logic [63:0]       wb_ack_due_next;
  logic [63:0]       error_next;
  logic [63:0]       failed_next;
  logic [63:0]       listed_next;
  logic [63:0][15:0] older_next;
  logic [3:0][3:0]   evict_waiter_next;
  logic [63:0]       moved_out_next;
  logic [63:0]       evict_hold_next;
  logic [63:0]       freed;
  logic [3:0]        bank_event;   // a transaction of the bank ended: wake its parked requests

  // ENTRY FLAGS
  logic [63:0] is_free;
  logic [63:0] is_open;
  logic [63:0] is_held;
  logic [63:0] is_waiting;
  logic [63:0] is_parked;
  logic [63:0] is_ready;
  logic [63:0] is_release;
  logic [63:0] is_writeback;
  logic [63:0] line_valid;
  logic [63:0] listed;
  logic [63:0] fabric_busy;
  logic [63:0] finished;
  logic [63:0] complete;

  always_comb begin
    for (int entry = 0; entry < 64; entry++) begin
      is_free[entry] = entry_state[entry] == ENTRY_FREE;
      is_open[entry] = entry_state[entry] == ENTRY_OPEN;
      is_held[entry] = entry_state[entry] == ENTRY_HELD;
      is_waiting[entry] = entry_state[entry] == ENTRY_WAITING;
      is_parked[entry] = entry_state[entry] == ENTRY_PARKED;
      is_ready[entry] = entry_state[entry] == ENTRY_READY;
      is_release[entry] = entry_state[entry] == ENTRY_RELEASE;
      is_writeback[entry] = entry_kind[entry] == KIND_WB;
      line_valid[entry] = (is_open[entry] || is_held[entry] || (entry_state[entry] == ENTRY_SENT && entry_sent[entry] == SENT_UPDATE)) && entry_kind[entry] != KIND_FLUSH;
      listed[entry] = is_held[entry] || is_waiting[entry];
      fabric_busy[entry] = read_pending[entry] || read_out[entry] || write_pending[entry] || write_out[entry];
      finished[entry] = is_open[entry] && ack_zero[entry] && !(ack_flagged[entry] && !wb_matched[entry] && entry_kind[entry] != KIND_FLUSH) && !fabric_busy[entry] && !inv_busy[entry];
      complete[entry] = finished[entry] && !ending[entry] && entry_kind[entry] != KIND_FLUSH;
      ack_waiting[entry] = is_open[entry] && (entry_kind[entry] == KIND_INVAL || entry_kind[entry] == KIND_EVICT || entry_kind[entry] == KIND_FLUSH);
      fabric_want_write[entry] = is_open[entry] && write_pending[entry];
      fabric_want_read[entry] = is_open[entry] && read_pending[entry] && !write_pending[entry];
    end
  end

  assign inv_open = is_open;

  // INPUT REGISTERS
  logic flush_start_in;
  logic banks_ready_in;
  logic credit_in;
  logic down_before;
  logic down_rise;

  always_ff @(posedge clk) begin
    if (reset) begin
      flush_start_in <= 1'b0;
      banks_ready_in <= 1'b0;
      credit_in <= 1'b0;
      down_before <= 1'b0;
    end else begin
      flush_start_in <= flush_start;
      banks_ready_in <= banks_ready;
      credit_in <= treq_credit;
      down_before <= fabric_down;
    end
  end

  assign down_rise = fabric_down && !down_before;

  // LINE MATCH, ONE BANK HEAD AGAINST THAT BANK'S ENTRIES
  logic [3:0][33:0] compare_line;
  logic [3:0][15:0] bank_match;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      if (head_kind[bank] == MSG_EVICT) begin
        compare_line[bank] = {head_victim_tag[bank], head_line[bank][14:8]};
      end else begin
        compare_line[bank] = head_line[bank][41:8];
      end
      for (int local_entry = 0; local_entry < 16; local_entry++) begin
        bank_match[bank][local_entry] = line_valid[16*bank+local_entry] && entry_line[16*bank+local_entry] == compare_line[bank];
      end
    end
  end

  // RELEASE ENGINE SELECTION
  logic [63:0] release_onehot;
  logic        release_any;
  logic [5:0]  release_entry;
  logic [1:0]  release_bank;
  logic [3:0]  release_local;
  logic [15:0] release_members;
  logic [15:0] release_held;
  logic [15:0] release_candidates;
  logic [15:0] release_head;
  logic [3:0]  successor_local;
  logic [5:0]  successor_entry;

  // The entry to hand on is picked a cycle ahead. A pick whose hand-off is done
  // already leaves an idle cycle, which is rare enough to keep.
  assign release_onehot = handoff & (~handoff + 64'd1);

  always_ff @(posedge clk) begin
    if (reset) begin
      release_entry <= '0;
    end else begin
      release_entry <= encode64(release_onehot);
    end
  end

  assign release_any = handoff[release_entry];
  assign release_bank = release_entry[5:4];
  assign release_local = release_entry[3:0];

  // A queued transaction goes first, because the bank already holds its line busy.
  always_comb begin
    for (int local_entry = 0; local_entry < 16; local_entry++) begin
      release_members[local_entry] = listed[{release_bank, 4'(local_entry)}] && entry_blocker[{release_bank, 4'(local_entry)}] == release_local;
      release_held[local_entry] = release_members[local_entry] && is_held[{release_bank, 4'(local_entry)}];
    end
    release_candidates = (release_held != '0) ? release_held : release_members;
    for (int local_entry = 0; local_entry < 16; local_entry++) begin
      release_head[local_entry] = release_candidates[local_entry] && (older[{release_bank, 4'(local_entry)}] & release_candidates) == '0;
    end
  end

  assign successor_local = encode16(release_head);
  assign successor_entry = {release_bank, successor_local};

  // MESSAGE REGISTER
  // A queue head is taken into the message register with its line already
  // matched against the entries of its bank, and acted on in the next cycle.
  // Entries that leave the match meanwhile are masked at the action. A message
  // that sets up a transaction holds the register empty for one cycle, so that
  // the next match sees that transaction.
  logic        evict_write;
  logic [5:0]  evict_write_entry;
  logic [41:0] evict_write_line;
  logic        fabric_b_write;
  logic        flush_begin;
  logic        message_enable;
  logic [3:0]  message_grant;
  logic        message_load;
  logic        message_go;
  logic [1:0]  load_bank;

  logic        m_valid;
  logic [1:0]  message_bank;
  logic [3:0]  m_kind;
  logic [3:0]  m_local;
  logic        m_has;
  logic [2:0]  m_op;
  logic [7:0]  m_core;
  logic [41:0] m_line;
  logic [31:0] m_data;
  logic [26:0] m_victim_tag;
  logic        m_recall;
  logic [3:0]  m_granted;
  logic [8:0]  m_count;
  logic [15:0] m_segments;
  logic [33:0] m_compare_line;
  logic [15:0] m_matched;
  logic [15:0] m_match;
  logic [5:0]  m_entry;
  logic [5:0]  x_entry;
  logic [15:0] bank_listed;
  logic [15:0] bank_queued;     // on a waiting list or waiting for the bank
  logic        queue_join;
  logic [15:0] bank_held;
  logic [15:0] bank_writeback;

  logic        k_miss;
  logic        k_inval;
  logic        k_wb;
  logic        k_match;
  logic        k_defer;
  logic        k_evict;
  logic        k_wait;
  logic        k_done;
  logic        head_defer;      // a replay from the head of the bank's list found its line busy
  logic        head_evict;      // such a replay evicts, and stays at the head until its EVDONE
  logic        late_defer;      // deferred behind a line whose final pass has taken its waiters
  logic        hold_requeue;    // an EVDONE outcome that defers or parks its request again
  logic [15:0] hold_ahead;      // waiters held back by that request
  logic [15:0] hold_first;      // the oldest of them
  logic [15:0] hold_older;      // queued requests older than that one
  logic [15:0] root_vector;
  logic        root_found;
  logic [3:0]  root_local;
  logic [15:0] target_vector;
  logic [3:0]  target_local;
  logic [5:0]  target_entry;
  logic        target_ok;
  logic        attach;
  logic        as_writeback;
  logic        retry;
  logic        opens;
  logic [5:0]  open_entry;
  logic [2:0]  open_kind;
  logic [15:0] own_members;
  logic        message_blocked;

  assign fabric_b_write = fabric_response && !fabric_response_write;
  assign message_enable = handoff == '0 && !evict_write && !fabric_b_write && !flush_begin;
  assign message_load = (!m_valid || message_go) && !(message_go && opens);

  trk_round_robin #(.WIDTH(4)) u_message_pick (
    .clk     (clk),
    .reset   (reset),
    .request (head_valid & {4{message_load}}),
    .advance (message_load),
    .grant   (message_grant)
  );

  always_comb begin
    load_bank = '0;
    for (int bank = 0; bank < 4; bank++) begin
      load_bank = load_bank | ({2{message_grant[bank]}} & 2'(bank));
    end
  end

  always_comb begin
    pop = message_grant;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      m_valid <= 1'b0;
    end else if (message_load) begin
      m_valid <= message_grant != '0;
    end else if (message_go) begin
      m_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (message_load) begin
      message_bank <= load_bank;
      m_kind <= head_kind[load_bank];
      m_local <= head_entry_local[load_bank];
      m_has <= head_has_txn[load_bank];
      m_op <= head_op[load_bank];
      m_core <= head_core[load_bank];
      m_line <= head_line[load_bank];
      m_data <= head_data[load_bank];
      m_victim_tag <= head_victim_tag[load_bank];
      m_recall <= head_recall[load_bank];
      m_granted <= head_granted[load_bank];
      m_count <= head_count[load_bank];
      m_segments <= head_segments[load_bank];
      m_compare_line <= compare_line[load_bank];
      m_matched <= bank_match[load_bank];
    end
  end

  assign m_match = m_matched & line_valid[{message_bank, 4'd0} +: 16];
  assign m_entry = {message_bank, m_local};
  assign x_entry = {message_bank, 4'd15};
  assign bank_listed = listed[{message_bank, 4'd0} +: 16];
  assign bank_queued = bank_listed | park_for_bank[{message_bank, 4'd0} +: 16];
  assign bank_held = is_held[{message_bank, 4'd0} +: 16];
  assign bank_writeback = is_writeback[{message_bank, 4'd0} +: 16];

  assign k_miss = m_kind == MSG_MISS;
  assign k_inval = m_kind == MSG_INVAL;
  assign k_wb = m_kind == MSG_WB;
  assign k_match = m_kind == MSG_WB_MATCH;
  assign k_defer = m_kind == MSG_DEFER;
  assign k_evict = m_kind == MSG_EVICT;
  assign k_wait = m_kind == MSG_WAIT;
  assign k_done = m_kind == MSG_DONE;
  assign head_defer = k_defer && park_for_bank[m_entry];
  assign head_evict = k_evict && park_for_bank[m_entry];

  // The open transaction on the line heads its waiting list; the busy transaction
  // that a writeback joins is the one that is not itself a writeback.
  assign root_vector = m_match & ~bank_held;
  assign root_found = root_vector != '0;
  assign root_local = encode16(root_vector);
  assign target_vector = m_match & ~bank_writeback;
  assign target_local = encode16(target_vector);
  assign target_entry = {message_bank, target_local};
  assign target_ok = target_vector != '0 && (is_open[target_entry] || is_held[target_entry]) && !ending[target_entry] && !wb_matched[target_entry];

  assign attach = k_match && target_ok;
  assign as_writeback = k_match && !target_ok && m_has;
  assign retry = k_match && !target_ok && !m_has;
  assign opens = m_has && (k_miss || k_inval || k_wb || as_writeback || k_evict);
  assign open_entry = k_evict ? x_entry : m_entry;

  // An entry that starts to wait goes behind every entry of its bank that waits
  // already. A replay that waits for its bank again, or is deferred behind its
  // line, keeps its place.
  assign queue_join = m_has && ((root_found && opens) || (((root_found && k_defer) || k_wait || late_defer) && !park_for_bank[m_entry]));

  always_comb begin
    if (k_miss) begin
      open_kind = KIND_MISS;
    end else if (k_inval) begin
      open_kind = KIND_INVAL;
    end else if (k_evict) begin
      open_kind = KIND_EVICT;
    end else begin
      open_kind = KIND_WB;
    end
  end

  always_comb begin
    for (int local_entry = 0; local_entry < 16; local_entry++) begin
      own_members[local_entry] = bank_listed[local_entry] && entry_blocker[{message_bank, 4'(local_entry)}] == m_local;
    end
  end

  // A request back from its EVDONE pass that is deferred behind its line or
  // told to wait again takes the place of the oldest waiter that it held, as a
  // head replay deferred behind its line does, and every request from that
  // waiter on goes behind it. Only ahead of the held waiters themselves, it
  // could wait for a newer request that waits for one of them. A head that
  // evicted keeps its place anyway.
  assign hold_requeue = m_has && evict_hold[m_entry] && !park_for_bank[m_entry] && (k_defer || k_wait);
  assign hold_ahead = behind_hold[{message_bank, 4'd0} +: 16] & bank_queued;

  always_comb begin
    hold_older = bank_queued;
    for (int local_entry = 0; local_entry < 16; local_entry++) begin
      hold_first[local_entry] = hold_ahead[local_entry] && (older[{message_bank, 4'(local_entry)}] & hold_ahead) == '0;
      if (hold_first[local_entry]) begin
        hold_older = older[{message_bank, 4'(local_entry)}] & bank_queued;
      end
    end
  end

  // An entry still handing on its waiting list cannot take a new message yet.
  assign message_blocked = (m_has && is_release[m_entry]) || (k_evict && is_release[x_entry]) || (retry && !retry_space);
  assign message_go = m_valid && message_enable && !message_blocked;

  assign retry_push = message_go && retry;
  assign retry_core = m_core;
  assign retry_line = m_line;

  // INVALIDATION TYPE OF A NEW SET
  logic [1:0] open_type;

  always_comb begin
    if (!m_recall) begin
      open_type = INV_SHARER;
    end else if (k_evict || m_op == OP_RDX) begin
      open_type = INV_RECALL_I;
    end else begin
      open_type = INV_RECALL_S;
    end
  end

  // FLUSH
  logic [1:0] flush_state;
  logic       flush_end;

  assign flush_begin = flush_state == FLUSH_ARMED && banks_ready_in && is_free[FLUSH_ENTRY];
  assign flush_end = flush_state == FLUSH_RUN && finished[FLUSH_ENTRY];
  assign flush_active = flush_state != FLUSH_IDLE;

  always_ff @(posedge clk) begin
    if (reset) begin
      flush_state <= FLUSH_IDLE;
    end else begin
      case (flush_state)
        FLUSH_IDLE: begin
          if (flush_start_in) begin
            flush_state <= FLUSH_ARMED;
          end
        end
        FLUSH_ARMED: begin
          if (flush_begin) begin
            flush_state <= FLUSH_RUN;
          end
        end
        default: begin
          if (flush_end) begin
            flush_state <= FLUSH_IDLE;
          end
        end
      endcase
    end
  end

  // COUNTER AND SEGMENT LOADS
  always_comb begin
    ack_load = 1'b0;
    ack_load_entry = open_entry;
    ack_load_count = (k_inval || k_evict) ? m_count : 9'd0;
    inv_load = 1'b0;
    inv_load_entry = open_entry;
    inv_load_segments = m_segments;
    inv_load_type = open_type;
    if (flush_begin) begin
      ack_load = 1'b1;
      ack_load_entry = FLUSH_ENTRY;
      ack_load_count = 9'(CORES);
      inv_load = 1'b1;
      inv_load_entry = FLUSH_ENTRY;
      inv_load_segments = 16'hFFFF;
      inv_load_type = INV_FLUSH;
    end else if (message_go && opens) begin
      ack_load = 1'b1;
      inv_load = k_inval || k_evict;
    end
  end

  // PAYLOAD WRITES
  // Word A: line [41:0], core [49:42], op [52:50].
  // Word B: version [31:0], then the victim tag of a request waiting for an
  // eviction or the core of a matched writeback from bit 32.
  always_comb begin
    payload_write_a = 1'b0;
    payload_write_a_entry = m_entry;
    payload_write_a_data = {11'b0, m_op, m_core, m_line};
    payload_write_b = 1'b0;
    payload_write_b_entry = m_entry;
    payload_write_b_data = {5'b0, k_evict ? m_victim_tag : 27'd0, m_data};
    if (evict_write) begin
      payload_write_a = 1'b1;
      payload_write_a_entry = evict_write_entry;
      payload_write_a_data = {22'b0, evict_write_line};
    end else if (message_go && m_has && !k_done && !attach) begin
      payload_write_a = 1'b1;
    end
    if (fabric_b_write) begin
      payload_write_b = read_out[fabric_response_entry] && !fabric_response_error && !wb_matched[fabric_response_entry] && !down_rise;
      payload_write_b_entry = fabric_response_entry;
      payload_write_b_data = {32'b0, fabric_response_version};
    end else if (message_go && attach) begin
      payload_write_b = 1'b1;
      payload_write_b_entry = target_entry;
      payload_write_b_data = {24'b0, m_core, m_data};
    end else if (message_go && m_has && !k_done) begin
      payload_write_b = 1'b1;
    end
  end

  // The eviction entry's own line is written in the cycle after its message.
  always_ff @(posedge clk) begin
    if (reset) begin
      evict_write <= 1'b0;
    end else begin
      evict_write <= message_go && k_evict && m_has;
    end
  end

  always_ff @(posedge clk) begin
    if (message_go && k_evict) begin
      evict_write_entry <= x_entry;
      evict_write_line <= {m_victim_tag, m_line[14:0]};
    end
  end

  // LINE AND CORE OF AN ENTRY
  always_ff @(posedge clk) begin
    if (message_go && opens) begin
      entry_line[open_entry] <= m_compare_line;
    end
    if (message_go && m_has && (k_wait || k_defer || k_evict)) begin
      entry_line[m_entry] <= m_line[41:8];
    end
    if (message_go && m_has && !k_done && !attach) begin
      entry_core[m_entry] <= m_core;
    end
  end

  // CROSSBAR REQUEST BUILDER
  logic [2:0]  build_state;
  logic [2:0]  build_job;
  logic        build_answer;    // the transaction owes its matched writer WB_ACK or ERR
  logic        build_early;     // that answer is WB_ACK and leaves ahead of the final pass
  logic [2:0]  build_resume;    // final pass to build once the answer has left
  logic [5:0]  build_entry;
  logic [5:0]  build_read_entry;
  logic [1:0]  build_step;
  logic [1:0]  build_grants;
  logic [23:0] build_cores;
  logic [2:0]  credits;
  logic [63:0] want_end;
  logic [63:0] build_candidates;
  logic [63:0] build_pick;
  logic [5:0]  picked_entry;
  logic [2:0]  picked_kind;
  logic [2:0]  picked_job;
  logic        picked_listed;
  logic        builder_free;
  logic        own_take;
  logic        build_start;
  logic        build_abort;
  logic [1:0]  build_bank;
  logic [15:0] grant_candidates;
  logic [15:0] grant_pick;
  logic        grant_found;
  logic [3:0]  grant_local;
  logic [5:0]  grant_entry;
  logic        build_send;
  logic        answer_take;
  logic        answer_send;
  logic        answer_held;
  logic [7:0]  answer_core;
  logic [41:0] answer_line;
  logic        answer_error;
  logic [15:0] move_candidates;
  logic        move_blocked;
  logic [15:0] build_movers;    // waiters that the final pass moves to the bank's list
  logic [15:0] keep_candidates;
  logic [15:0] build_kept;      // head of the bank's list, parked again in place
  logic [15:0] build_queued;
  logic        move_send;
  logic        build_moves;     // the pass ends its line's waiting

  // BANK WAITERS
  // Only the oldest request waiting for its bank is replayed. One whose replay
  // waits again stays the oldest, so a later waiter is never decided first. So
  // does one whose replay is deferred behind its line's transaction, which the
  // bank keeps counted.
  // The mask is registered to keep it off the pick path. Older waiters only
  // leave it, so a stale mask holds a replay back a cycle longer, never less.
  logic [63:0] replay_behind;   // an older request of the bank still waits

  // A request that waits for its eviction holds back the waiters of its own
  // line in the bank's list that it must go ahead of: every one behind an RDX,
  // the RDX behind an RDS. The others go on. The hold lasts until the tracker
  // takes the outcome of the EVDONE pass, and a request that this outcome
  // defers or parks again goes ahead of the waiters that it held. A bank has
  // one eviction entry, and the next EVICT message comes after that outcome,
  // so one such request at most.
  logic [3:0][33:0] hold_line;
  logic [3:0]       hold_rds;
  logic [63:0]      behind_hold;
  logic [63:0]      evict_parked;   // still waiting for the eviction itself

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      hold_line[bank] = '0;
      hold_rds[bank] = 1'b0;
      for (int local_entry = 0; local_entry < 16; local_entry++) begin
        hold_line[bank] = hold_line[bank] | ({34{evict_hold[16*bank+local_entry]}} & entry_line[16*bank+local_entry]);
        hold_rds[bank] = hold_rds[bank] | (evict_hold[16*bank+local_entry] & entry_rds[16*bank+local_entry]);
      end
    end
    for (int entry = 0; entry < 64; entry++) begin
      evict_parked[entry] = evict_hold[entry] && is_parked[entry];
      behind_hold[entry] = evict_hold[16*(entry/16) +: 16] != '0 && !evict_hold[entry] && entry_line[entry] == hold_line[entry/16]
                        && !(entry_rds[entry] && hold_rds[entry/16]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      replay_behind <= '0;
    end else begin
      for (int entry = 0; entry < 64; entry++) begin
        replay_behind[entry] <= park_for_bank[entry]
                             && ((older[entry] & park_for_bank[16*(entry/16) +: 16] & ~evict_parked[16*(entry/16) +: 16]) != '0
                                 || behind_hold[entry]);
      end
    end
  end

  assign want_end = complete;
  assign build_candidates = want_end | (is_ready & ~replay_behind);
  assign builder_free = build_state == BUILD_IDLE && credits != 3'd0;
  assign own_take = builder_free && own_valid;
  assign build_start = builder_free && !own_valid && build_candidates != '0;
  assign own_pop = own_take;

  trk_round_robin #(.WIDTH(64)) u_build_pick (
    .clk     (clk),
    .reset   (reset),
    .request (build_candidates),
    .advance (build_start),
    .grant   (build_pick)
  );

  always_comb begin
    picked_entry = encode64(build_pick);
    picked_kind = '0;
    for (int entry = 0; entry < 64; entry++) begin
      picked_kind = picked_kind | ({3{build_pick[entry]}} & entry_kind[entry]);
    end
    picked_listed = (build_pick & writer_listed) != '0;
    if ((build_pick & want_end) == '0) begin
      picked_job = JOB_REPLAY;
    end else if (picked_kind == KIND_WB && !picked_listed) begin
      picked_job = JOB_WB_END;
    end else if (picked_kind == KIND_EVICT) begin
      picked_job = JOB_EVDONE;
    end else begin
      picked_job = JOB_UPDATE;
    end
  end

  // A writeback can be matched in the cycle the transaction is picked, so the
  // pick is checked once more before the request is built.
  assign build_abort = build_state == BUILD_CHECK && !finished[build_entry];
  assign build_bank = build_entry[5:4];

  // The grouped grant takes readers of the line from the front of its waiting
  // order and stops at its oldest waiting RDX, so that no reader is granted
  // ahead of an older RDX of its channel. An RDX of the bank's list counts as
  // waiting too, whatever its line, since its replay may have been deferred
  // behind this line with the DEFER not yet taken.
  logic [15:0] grant_writers;   // waiting RDX requests of the line or the bank
  logic [15:0] grant_allowed;   // readers older than every one of them

  always_comb begin
    for (int local_entry = 0; local_entry < 16; local_entry++) begin
      grant_writers[local_entry] = ((is_waiting[{build_bank, 4'(local_entry)}]
                                     && entry_blocker[{build_bank, 4'(local_entry)}] == build_entry[3:0]
                                     && entry_slot[{build_bank, 4'(local_entry)}] == 2'd0)
                                    || park_for_bank[{build_bank, 4'(local_entry)}])
                                && !entry_rds[{build_bank, 4'(local_entry)}];
      grant_candidates[local_entry] = is_waiting[{build_bank, 4'(local_entry)}]
                                   && !park_for_bank[{build_bank, 4'(local_entry)}]
                                   && entry_blocker[{build_bank, 4'(local_entry)}] == build_entry[3:0]
                                   && entry_rds[{build_bank, 4'(local_entry)}]
                                   && entry_slot[{build_bank, 4'(local_entry)}] == 2'd0;
    end
    for (int local_entry = 0; local_entry < 16; local_entry++) begin
      grant_allowed[local_entry] = grant_candidates[local_entry] && (older[{build_bank, 4'(local_entry)}] & grant_writers) == '0;
      grant_pick[local_entry] = grant_allowed[local_entry] && (older[{build_bank, 4'(local_entry)}] & grant_candidates) == '0;
    end
  end

  assign grant_found = grant_allowed != '0;
  assign grant_local = encode16(grant_pick);
  assign grant_entry = {build_bank, grant_local};
  assign build_send = build_state == BUILD_DATA && build_job != JOB_ACK;

  // WAITERS MOVED BY THE FINAL PASS
  // When the UPDATE or EVDONE is sent, the line's waiters other than its
  // grantees go to the end of the bank's waiting list, and the pass marks them
  // at the bank and raises the set's count by their number. They are replayed
  // from the list on bank events, the first being the pass's own DONE or
  // EVDONE message, so their replays reach the bank behind the pass. A queued
  // transaction of the line keeps the list instead, as the bank holds its line
  // busy. The set is taken while the payload is read, so the pass and the moves
  // name the same entries. A waiter still at the head of the bank's list is
  // counted already, so it is neither moved nor granted, but parked again for
  // the next event.
  always_comb begin
    move_blocked = 1'b0;
    for (int local_entry = 0; local_entry < 16; local_entry++) begin
      keep_candidates[local_entry] = is_waiting[{build_bank, 4'(local_entry)}]
                                  && entry_blocker[{build_bank, 4'(local_entry)}] == build_entry[3:0]
                                  && entry_slot[{build_bank, 4'(local_entry)}] == 2'd0;
      move_candidates[local_entry] = keep_candidates[local_entry] && !park_for_bank[{build_bank, 4'(local_entry)}];
      move_blocked = move_blocked || (is_held[{build_bank, 4'(local_entry)}] && entry_blocker[{build_bank, 4'(local_entry)}] == build_entry[3:0]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      build_movers <= '0;
      build_kept <= '0;
      build_moves <= 1'b0;
    end else if (build_state == BUILD_READ) begin
      build_movers <= move_blocked ? 16'd0 : move_candidates;
      build_kept <= move_blocked ? 16'd0 : keep_candidates & ~move_candidates;
      build_moves <= !move_blocked;
    end
  end

  // LATE DEFERRALS
  // A DEFER taken once the final pass has sampled its line's waiters is not
  // among them, but the bank counted it at that pass, so it goes to the end of
  // the bank's list, behind the moved waiters. Parked in the sampling cycle,
  // it is kept out of the movers' older set when they move a cycle later.
  logic        snapshot;
  logic [15:0] late_at_snapshot;
  logic [3:0]  late_wake;        // replay the bank's list a cycle after a late park
  logic [3:0]  late_wake_next;

  assign snapshot = build_state == BUILD_READ && payload_read_grant && !move_blocked
                 && (build_job == JOB_UPDATE || build_job == JOB_EVDONE);
  assign late_defer = k_defer && m_has && !head_defer
                   && (root_found ? (moved_out[{message_bank, root_local}]
                                     || (snapshot && build_entry == {message_bank, root_local}))
                                  : m_match == '0);

  always_ff @(posedge clk) begin
    if (reset) begin
      late_at_snapshot <= '0;
      late_wake <= '0;
    end else begin
      late_at_snapshot <= (message_go && late_defer && snapshot && message_bank == build_bank) ? 16'd1 << m_local : 16'd0;
      late_wake <= late_wake_next;
    end
  end

  assign move_send = build_send && (build_job == JOB_UPDATE || build_job == JOB_EVDONE);
  assign build_queued = listed[{build_bank, 4'd0} +: 16] | park_for_bank[{build_bank, 4'd0} +: 16];

  // MATCHED WRITER'S ANSWER
  // WB_ACK goes to the crossbar ahead of the transaction's UPDATE or EVDONE,
  // so it reaches the egress before any grant that follows the write. ERR goes
  // after the final pass, so a writer that sends its WB again finds the line
  // no longer BUSY. The writer and line are held here, because the entry may
  // be reused before a credit comes back.
  assign answer_take = build_state == BUILD_DATA && (build_job == JOB_ACK || (build_job == JOB_UPDATE && build_answer));
  assign answer_send = build_state == BUILD_ANSWER && credits != 3'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      answer_held <= 1'b0;
    end else begin
      answer_held <= answer_take || (answer_held && !answer_send);
    end
  end

  always_ff @(posedge clk) begin
    if (answer_take) begin
      answer_core <= payload_read_b[39:32];
      answer_line <= read_line;
      answer_error <= response_failed[build_entry];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      build_state <= BUILD_IDLE;
      build_job <= JOB_ACK;
      build_answer <= 1'b0;
      build_early <= 1'b0;
      build_resume <= JOB_UPDATE;
      build_entry <= '0;
      build_read_entry <= '0;
      build_step <= '0;
      build_grants <= '0;
      build_cores <= '0;
    end else begin
      case (build_state)
        BUILD_IDLE: begin
          if (build_start) begin
            build_job <= picked_job;
            build_answer <= (build_pick & wb_ack_due) != '0;
            build_entry <= picked_entry;
            build_read_entry <= picked_entry;
            if (picked_job == JOB_REPLAY) begin
              build_state <= BUILD_READ;
            end else begin
              build_state <= BUILD_CHECK;
            end
          end
        end
        BUILD_CHECK: begin
          build_step <= '0;
          build_grants <= '0;
          build_cores <= '0;
          if (build_abort) begin
            build_state <= BUILD_IDLE;
          end else if (credits == 3'd0) begin
            build_state <= BUILD_CHECK;
          end else if (build_answer && (build_job == JOB_EVDONE || !response_failed[build_entry])) begin
            build_early <= !response_failed[build_entry];
            build_resume <= build_job;
            build_job <= JOB_ACK;
            build_state <= BUILD_READ;
          end else if (build_job == JOB_EVDONE) begin
            build_read_entry <= {build_bank, evict_waiter[build_bank]};
            build_state <= BUILD_READ;
          end else if (build_job == JOB_UPDATE && entry_rds[build_entry] && !txn_error[build_entry]) begin
            build_state <= BUILD_GRANT;
          end else begin
            build_state <= BUILD_READ;
          end
        end
        BUILD_GRANT: begin
          if (grant_found) begin
            // Shift and mask, as in the bank's grant list (a step of 3 writes nothing).
            build_cores <= (build_cores & ~(24'hff << (8 * build_step)))
                         | (24'(entry_core[grant_entry]) << (8 * build_step));
            build_grants <= build_grants + 2'd1;
          end
          build_step <= build_step + 2'd1;
          if (!grant_found || build_step == 2'd2) begin
            build_state <= BUILD_READ;
          end
        end
        BUILD_READ: begin
          if (payload_read_grant) begin
            build_state <= BUILD_DATA;
          end
        end
        BUILD_DATA: begin
          if (build_job == JOB_ACK && build_early) begin
            build_state <= BUILD_ANSWER;
          end else if (build_job == JOB_ACK) begin
            build_job <= JOB_EVDONE;
            build_read_entry <= {build_bank, evict_waiter[build_bank]};
            build_state <= BUILD_READ;
          end else if (answer_take || answer_held) begin
            build_state <= BUILD_ANSWER;
          end else begin
            build_state <= BUILD_IDLE;
          end
        end
        BUILD_ANSWER: begin
          if (answer_send && build_early) begin
            build_early <= 1'b0;
            build_answer <= 1'b0;
            build_job <= build_resume;
            build_state <= BUILD_CHECK;
          end else if (answer_send) begin
            build_state <= BUILD_IDLE;
          end
        end
        default: begin
          build_state <= BUILD_IDLE;
        end
      endcase
    end
  end

  assign payload_read_request = build_state == BUILD_READ;
  assign payload_read_entry = build_read_entry;

  // CREDITS
  always_ff @(posedge clk) begin
    if (reset) begin
      credits <= 3'(TREQ_QUEUE);
    end else begin
      credits <= credits + {2'b0, credit_in} - {2'b0, build_send || own_take || answer_send};
    end
  end

  // REQUEST REGISTER
  logic [41:0] read_line;
  logic [7:0]  read_core;
  logic [2:0]  read_op;
  logic [31:0] read_version;

  assign read_line = payload_read_a[41:0];
  assign read_core = payload_read_a[49:42];
  assign read_op = payload_read_a[52:50];
  assign read_version = payload_read_b[31:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      treq_valid <= 1'b0;
      treq_kind <= '0;
      treq_op <= '0;
      treq_core <= '0;
      treq_line <= '0;
      treq_txn <= '0;
      treq_data <= '0;
      treq_victim_tag <= '0;
      treq_grants <= '0;
      treq_grant_cores <= '0;
      treq_error <= 1'b0;
    end else begin
      treq_valid <= own_take || build_send || answer_send;
      if (own_take) begin
        treq_kind <= TREQ_RSP;
        treq_op <= own_type;
        treq_core <= own_core;
        treq_line <= own_line;
        treq_txn <= '0;
        treq_data <= own_data;
        treq_victim_tag <= '0;
        treq_grants <= '0;
        treq_grant_cores <= '0;
        treq_error <= 1'b0;
      end else if (build_send) begin
        treq_op <= read_op;
        treq_core <= read_core;
        treq_line <= read_line;
        treq_txn <= build_read_entry;
        treq_data <= read_version;
        treq_victim_tag <= '0;
        treq_grants <= '0;
        treq_grant_cores <= '0;
        treq_error <= 1'b0;
        case (build_job)
          JOB_WB_END: begin
            treq_kind <= TREQ_RSP;
            treq_op <= txn_error[build_entry] ? RSP_ERR[2:0] : RSP_WB_ACK[2:0];
            treq_data <= '0;
          end
          JOB_UPDATE: begin
            treq_kind <= TREQ_UPDATE;
            treq_data <= (entry_kind[build_entry] == KIND_MISS && !txn_error[build_entry]) ? read_version : 32'd0;
            treq_victim_tag <= 27'({build_moves, build_movers});
            treq_grants <= build_grants;
            treq_grant_cores <= build_cores;
            treq_error <= txn_error[build_entry];
          end
          JOB_EVDONE: begin
            treq_kind <= TREQ_EVDONE;
            treq_victim_tag <= payload_read_b[58:32];
            treq_grant_cores <= 24'({build_moves, build_movers});
            treq_error <= txn_error[build_entry];
          end
          default: begin
            treq_kind <= TREQ_REPLAY;
          end
        endcase
      end else if (answer_send) begin
        treq_kind <= TREQ_RSP;
        treq_op <= answer_error ? RSP_ERR[2:0] : RSP_WB_ACK[2:0];
        treq_core <= answer_core;
        treq_line <= answer_line;
        treq_txn <= '0;
        treq_data <= '0;
        treq_victim_tag <= '0;
        treq_grants <= '0;
        treq_grant_cores <= '0;
        treq_error <= 1'b0;
      end
    end
  end

  // ENTRY NEXT STATE
  always_comb begin
    state_next = entry_state;
    kind_next = entry_kind;
    rds_next = entry_rds;
    blocker_next = entry_blocker;
    slot_next = entry_slot;
    sent_next = entry_sent;
    park_next = park_for_bank;
    handoff_next = handoff;
    ending_next = ending;
    read_pending_next = read_pending;
    read_out_next = read_out;
    write_pending_next = write_pending;
    write_out_next = write_out;
    write_matched_next = write_matched;
    wb_matched_next = wb_matched;
    wb_ack_due_next = wb_ack_due;
    error_next = txn_error;
    failed_next = response_failed;
    listed_next = writer_listed;
    older_next = older;
    evict_waiter_next = evict_waiter;
    moved_out_next = moved_out;
    evict_hold_next = evict_hold;
    late_wake_next = '0;
    freed = '0;
    bank_event = late_wake;
    fabric_error = 1'b0;

    // FABRIC
    if (fabric_start) begin
      if (fabric_start_write) begin
        write_pending_next[fabric_start_entry] = 1'b0;
        write_out_next[fabric_start_entry] = 1'b1;
      end else begin
        read_pending_next[fabric_start_entry] = 1'b0;
        read_out_next[fabric_start_entry] = 1'b1;
      end
    end

    if (fabric_response && fabric_response_write && write_out[fabric_response_entry]) begin
      write_out_next[fabric_response_entry] = 1'b0;
      wb_ack_due_next[fabric_response_entry] = write_matched[fabric_response_entry];
      if (fabric_response_error) begin
        error_next[fabric_response_entry] = 1'b1;
        failed_next[fabric_response_entry] = 1'b1;
        fabric_error = 1'b1;
      end
    end

    if (fabric_response && !fabric_response_write && read_out[fabric_response_entry]) begin
      read_out_next[fabric_response_entry] = 1'b0;
      if (fabric_response_error) begin
        error_next[fabric_response_entry] = 1'b1;
        failed_next[fabric_response_entry] = 1'b1;
        fabric_error = 1'b1;
      end
    end

    // A fabric reset ends every READ that it catches in error. A WRITE that it
    // catches is sent again once the bridge is out of reset, because its writer
    // may hold the only copy of the data.
    if (down_rise) begin
      for (int entry = 0; entry < 64; entry++) begin
        if (is_open[entry] && fabric_busy[entry]) begin
          read_pending_next[entry] = 1'b0;
          read_out_next[entry] = 1'b0;
          if (read_pending[entry] || read_out[entry]) begin
            error_next[entry] = 1'b1;
          end
          if (write_out[entry]) begin
            write_pending_next[entry] = 1'b1;
            write_out_next[entry] = 1'b0;
          end
          fabric_error = 1'b1;
        end
      end
    end

    // CROSSBAR REQUESTS
    if (build_start && picked_job != JOB_REPLAY) begin
      ending_next[picked_entry] = 1'b1;
    end

    if (build_abort) begin
      ending_next[build_entry] = 1'b0;
    end

    if (snapshot) begin
      moved_out_next[build_entry] = 1'b1;
    end

    if (build_state == BUILD_GRANT && grant_found) begin
      slot_next[grant_entry] = build_step + 2'd1;
    end

    if (answer_take) begin
      wb_ack_due_next[build_entry] = 1'b0;
    end

    if (build_send) begin
      case (build_job)
        JOB_UPDATE: begin
          state_next[build_entry] = ENTRY_SENT;
          sent_next[build_entry] = SENT_UPDATE;
        end
        JOB_WB_END: begin
          state_next[build_entry] = ENTRY_RELEASE;
          handoff_next[build_entry] = 1'b1;
          bank_event[build_bank] = 1'b1;
        end
        JOB_EVDONE: begin
          state_next[build_entry] = ENTRY_RELEASE;
          handoff_next[build_entry] = 1'b1;
          state_next[build_read_entry] = ENTRY_SENT;
          sent_next[build_read_entry] = SENT_EVDONE;
        end
        default: begin
          state_next[build_entry] = ENTRY_SENT;
          sent_next[build_entry] = SENT_REPLAY;
        end
      endcase
    end

    // Moved waiters keep their order behind every other waiter of the bank.
    // The readers that an update grants join the bank's list in their place
    // at once, so that no later waiter is replayed ahead of one that the
    // update finds no way for.
    if (move_send) begin
      for (int local_entry = 0; local_entry < 16; local_entry++) begin
        if (build_moves && is_waiting[{build_bank, 4'(local_entry)}] && entry_blocker[{build_bank, 4'(local_entry)}] == build_entry[3:0]
            && entry_slot[{build_bank, 4'(local_entry)}] != 2'd0) begin
          park_next[{build_bank, 4'(local_entry)}] = 1'b1;
        end
        if (build_kept[local_entry]) begin
          state_next[{build_bank, 4'(local_entry)}] = ENTRY_PARKED;
        end
        if (build_movers[local_entry]) begin
          state_next[{build_bank, 4'(local_entry)}] = ENTRY_PARKED;
          park_next[{build_bank, 4'(local_entry)}] = 1'b1;
          older_next[{build_bank, 4'(local_entry)}] = (older[{build_bank, 4'(local_entry)}] & (build_movers | late_at_snapshot))
                                                   | (build_queued & ~build_movers & ~late_at_snapshot);
        end else if (late_at_snapshot[local_entry]) begin
          older_next[{build_bank, 4'(local_entry)}] = older[{build_bank, 4'(local_entry)}];
        end else begin
          older_next[{build_bank, 4'(local_entry)}] = older[{build_bank, 4'(local_entry)}] & ~build_movers;
        end
      end
    end

    // MESSAGES
    if (message_go) begin
      if (m_has && !k_done && !attach) begin
        rds_next[m_entry] = m_op == OP_RDS;
      end

      // a request that comes back from an EVDONE pass ends the eviction for WAIT purposes
      if (m_has && entry_state[m_entry] == ENTRY_SENT && entry_sent[m_entry] == SENT_EVDONE) begin
        bank_event[message_bank] = 1'b1;
        evict_hold_next[m_entry] = 1'b0;
      end

      if (opens) begin
        moved_out_next[open_entry] = 1'b0;
        state_next[open_entry] = root_found ? ENTRY_HELD : ENTRY_OPEN;
        kind_next[open_entry] = open_kind;
        blocker_next[open_entry] = root_local;
        slot_next[open_entry] = 2'd0;
        ending_next[open_entry] = 1'b0;
        read_pending_next[open_entry] = k_miss;
        read_out_next[open_entry] = 1'b0;
        write_pending_next[open_entry] = k_wb || as_writeback;
        write_out_next[open_entry] = 1'b0;
        write_matched_next[open_entry] = 1'b0;
        wb_matched_next[open_entry] = 1'b0;
        wb_ack_due_next[open_entry] = 1'b0;
        error_next[open_entry] = 1'b0;
        failed_next[open_entry] = 1'b0;
        listed_next[open_entry] = k_wb && m_recall;
      end

      // Any other outcome takes the request off its bank's wait list, and the
      // next waiter is replayed, which may have been parked after the last
      // bank event.
      if (m_has && !k_wait && !head_defer && !head_evict) begin
        park_next[m_entry] = 1'b0;
        if (park_for_bank[m_entry]) begin
          bank_event[message_bank] = 1'b1;
        end
      end

      if (k_evict && m_has) begin
        state_next[m_entry] = ENTRY_PARKED;
        park_next[m_entry] = head_evict;
        evict_hold_next[m_entry] = 1'b1;
        evict_waiter_next[message_bank] = m_local;
        handoff_next[m_entry] = own_members != '0;
      end

      if (k_wait && m_has) begin
        state_next[m_entry] = ENTRY_PARKED;
        park_next[m_entry] = 1'b1;
        handoff_next[m_entry] = own_members != '0;
      end

      if (late_defer) begin
        state_next[m_entry] = ENTRY_PARKED;
        park_next[m_entry] = 1'b1;
        handoff_next[m_entry] = own_members != '0;
        late_wake_next[message_bank] = !root_found;
      end else if (k_defer && m_has) begin
        if (root_found) begin
          state_next[m_entry] = ENTRY_WAITING;
          blocker_next[m_entry] = root_local;
          slot_next[m_entry] = 2'd0;
          for (int local_entry = 0; local_entry < 16; local_entry++) begin
            if (own_members[local_entry]) begin
              blocker_next[{message_bank, 4'(local_entry)}] = root_local;
            end
          end
        end else begin
          state_next[m_entry] = ENTRY_READY;
        end
      end

      if (k_done && m_has) begin
        if (entry_state[m_entry] == ENTRY_SENT && entry_sent[m_entry] == SENT_UPDATE) begin
          bank_event[message_bank] = 1'b1;
          for (int local_entry = 0; local_entry < 16; local_entry++) begin
            if (own_members[local_entry] && entry_slot[{message_bank, 4'(local_entry)}] != 2'd0) begin
              slot_next[{message_bank, 4'(local_entry)}] = 2'd0;
              if (m_granted[entry_slot[{message_bank, 4'(local_entry)}]]) begin
                state_next[{message_bank, 4'(local_entry)}] = ENTRY_FREE;
                park_next[{message_bank, 4'(local_entry)}] = 1'b0;
                freed[{message_bank, 4'(local_entry)}] = 1'b1;
              end else if (park_for_bank[{message_bank, 4'(local_entry)}]) begin
                state_next[{message_bank, 4'(local_entry)}] = ENTRY_PARKED;
                late_wake_next[message_bank] = 1'b1;
              end
            end
          end
        end
        state_next[m_entry] = ENTRY_RELEASE;
        handoff_next[m_entry] = 1'b1;
      end

      if (queue_join) begin
        older_next[open_entry] = bank_queued;
        for (int local_entry = 0; local_entry < 16; local_entry++) begin
          older_next[{message_bank, 4'(local_entry)}][open_entry[3:0]] = 1'b0;
        end
      end

      if (hold_requeue) begin
        park_next[m_entry] = 1'b1;
        older_next[m_entry] = hold_older;
        for (int local_entry = 0; local_entry < 16; local_entry++) begin
          if (bank_queued[local_entry] && !hold_older[local_entry] && 4'(local_entry) != m_local) begin
            older_next[{message_bank, 4'(local_entry)}][m_local] = 1'b1;
          end
        end
      end

      if (attach) begin
        write_pending_next[target_entry] = 1'b1;
        write_matched_next[target_entry] = 1'b1;
        wb_matched_next[target_entry] = 1'b1;
        if (m_has) begin
          freed[m_entry] = 1'b1;
        end
      end
    end

    // RELEASE ENGINE
    if (release_any) begin
      handoff_next[release_entry] = 1'b0;
      if (is_release[release_entry]) begin
        state_next[release_entry] = ENTRY_FREE;
        freed[release_entry] = 1'b1;
      end
      for (int local_entry = 0; local_entry < 16; local_entry++) begin
        if (release_members[local_entry] && !release_head[local_entry]) begin
          blocker_next[{release_bank, 4'(local_entry)}] = successor_local;
        end
      end
      if (release_members != '0) begin
        state_next[successor_entry] = is_held[successor_entry] ? ENTRY_OPEN : ENTRY_READY;
      end
    end

    // FLUSH
    if (flush_begin) begin
      state_next[FLUSH_ENTRY] = ENTRY_OPEN;
      kind_next[FLUSH_ENTRY] = KIND_FLUSH;
      ending_next[FLUSH_ENTRY] = 1'b0;
      read_pending_next[FLUSH_ENTRY] = 1'b0;
      read_out_next[FLUSH_ENTRY] = 1'b0;
      write_pending_next[FLUSH_ENTRY] = 1'b0;
      write_out_next[FLUSH_ENTRY] = 1'b0;
      write_matched_next[FLUSH_ENTRY] = 1'b0;
      wb_matched_next[FLUSH_ENTRY] = 1'b0;
      wb_ack_due_next[FLUSH_ENTRY] = 1'b0;
      error_next[FLUSH_ENTRY] = 1'b0;
    end

    if (flush_end) begin
      state_next[FLUSH_ENTRY] = ENTRY_FREE;
    end

    for (int entry = 0; entry < 64; entry++) begin
      if (freed[entry]) begin
        moved_out_next[entry] = 1'b0;
        evict_hold_next[entry] = 1'b0;
      end
    end

    // PARKED REQUESTS OF A BANK
    for (int entry = 0; entry < 64; entry++) begin
      if (is_parked[entry] && park_for_bank[entry] && !evict_hold[entry] && bank_event[entry / 16]) begin
        state_next[entry] = ENTRY_READY;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_state <= '0;
      entry_kind <= '0;
      entry_rds <= '0;
      entry_blocker <= '0;
      entry_slot <= '0;
      entry_sent <= '0;
      park_for_bank <= '0;
      handoff <= '0;
      ending <= '0;
      read_pending <= '0;
      read_out <= '0;
      write_pending <= '0;
      write_out <= '0;
      write_matched <= '0;
      wb_matched <= '0;
      wb_ack_due <= '0;
      txn_error <= '0;
      response_failed <= '0;
      writer_listed <= '0;
      older <= '0;
      evict_waiter <= '0;
      moved_out <= '0;
      evict_hold <= '0;
    end else begin
      entry_state <= state_next;
      entry_kind <= kind_next;
      entry_rds <= rds_next;
      entry_blocker <= blocker_next;
      entry_slot <= slot_next;
      entry_sent <= sent_next;
      park_for_bank <= park_next;
      handoff <= handoff_next;
      ending <= ending_next;
      read_pending <= read_pending_next;
      read_out <= read_out_next;
      write_pending <= write_pending_next;
      write_out <= write_out_next;
      write_matched <= write_matched_next;
      wb_matched <= wb_matched_next;
      wb_ack_due <= wb_ack_due_next;
      txn_error <= error_next;
      response_failed <= failed_next;
      writer_listed <= listed_next;
      older <= older_next;
      evict_waiter <= evict_waiter_next;
      moved_out <= moved_out_next;
      evict_hold <= evict_hold_next;
    end
  end

  // FREED POOL NUMBERS
  // The numbers are collected a cycle before the pins, off the hand-off path.
  logic [63:0] freed_before;

  always_ff @(posedge clk) begin
    if (reset) begin
      freed_before <= '0;
      free_valid <= 1'b0;
      free_mask <= '0;
    end else begin
      freed_before <= freed & POOL_ENTRIES;
      free_valid <= freed_before != '0;
      free_mask <= freed_before;
    end
  end

endmodule
