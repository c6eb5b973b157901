// Tracker partition: the slice's 64 open transactions, their invalidations and fabric accesses.
module dir_tracker (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic [dir_pkg::TRACKER_CHAINS-1:0] scan_in,
  output logic [dir_pkg::TRACKER_CHAINS-1:0] scan_out,

  // BANK MESSAGES, BANK B IN SLICE B
  input  logic [3:0]   msg_valid,
  input  logic [3:0]   msg_beat,
  input  logic [15:0]  msg_kind,
  input  logic [23:0]  msg_txn,
  input  logic [3:0]   msg_has_txn,
  input  logic [11:0]  msg_op,
  input  logic [31:0]  msg_core,
  input  logic [167:0] msg_line,
  input  logic [127:0] msg_data,
  input  logic [107:0] msg_victim_tag,
  input  logic [3:0]   msg_recall,
  input  logic [15:0]  msg_granted,
  input  logic [511:0] msg_set,
  output logic [3:0]   msg_credit,

  // CROSSBAR
  output logic         treq_valid,
  output logic [2:0]   treq_kind,
  output logic [2:0]   treq_op,
  output logic [7:0]   treq_core,
  output logic [41:0]  treq_line,
  output logic [5:0]   treq_txn,
  output logic [31:0]  treq_data,
  output logic [26:0]  treq_victim_tag,
  output logic [1:0]   treq_grants,
  output logic [23:0]  treq_grant_cores,
  output logic         treq_error,
  input  logic         treq_credit,
  output logic         free_valid,
  output logic [63:0]  free_mask,

  // ACKS AND INVALIDATIONS
  input  logic [3:0]   ack_valid,
  input  logic [63:0]  ack_flit,
  output logic         inv_valid,
  output logic [95:0]  inv_flit,
  input  logic         inv_credit,

  // FABRIC BRIDGE
  output logic         freq_valid,
  output logic [95:0]  freq_data,
  input  logic         freq_credit,
  input  logic         frsp_valid,
  input  logic [95:0]  frsp_data,
  input  logic         fabric_down,

  // RESET STATE
  input  logic         epoch,
  input  logic         flush_start,
  input  logic         banks_ready,
  output logic         flush_active,

  // CONFIGURATION
  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [3:0]   cfg_reg,
  input  logic [31:0]  cfg_data,
  input  logic [7:0]   cfg_core
);

  logic reset_n_in;
  logic reset;
  logic epoch_in;

  // RESET AND EPOCH REGISTERS
  always_ff @(posedge core_clk) begin
    reset_n_in <= core_rst_n;
    epoch_in <= epoch;
  end

  assign reset = !reset_n_in;

  // Scan chains are stitched after placement.
  assign scan_out = '0;

  // BANK QUEUES
  logic [3:0][127:0] set_data;
  logic [3:0]        set_write_low;
  logic [3:0]        set_write_high;
  logic [3:0][3:0]   set_entry;
  logic [3:0]        head_valid;
  logic [3:0][3:0]   head_kind;
  logic [3:0][3:0]   head_local;
  logic [3:0]        head_has_txn;
  logic [3:0][2:0]   head_op;
  logic [3:0][7:0]   head_core;
  logic [3:0][41:0]  head_line;
  logic [3:0][31:0]  head_data;
  logic [3:0][26:0]  head_victim_tag;
  logic [3:0]        head_recall;
  logic [3:0][3:0]   head_granted;
  logic [3:0][8:0]   head_count;
  logic [3:0][15:0]  head_segments;
  logic [3:0]        pop;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    trk_msg_queue u_queue (
      .clk             (core_clk),
      .reset           (reset),
      .scan_en         (scan_en),
      .msg_valid       (msg_valid[bank]),
      .msg_beat        (msg_beat[bank]),
      .msg_kind        (msg_kind[4*bank +: 4]),
      .msg_txn         (msg_txn[6*bank +: 6]),
      .msg_has_txn     (msg_has_txn[bank]),
      .msg_op          (msg_op[3*bank +: 3]),
      .msg_core        (msg_core[8*bank +: 8]),
      .msg_line        (msg_line[42*bank +: 42]),
      .msg_data        (msg_data[32*bank +: 32]),
      .msg_victim_tag  (msg_victim_tag[27*bank +: 27]),
      .msg_recall      (msg_recall[bank]),
      .msg_granted     (msg_granted[4*bank +: 4]),
      .msg_set         (msg_set[128*bank +: 128]),
      .msg_credit      (msg_credit[bank]),
      .set_data        (set_data[bank]),
      .set_write_low   (set_write_low[bank]),
      .set_write_high  (set_write_high[bank]),
      .set_entry       (set_entry[bank]),
      .head_valid      (head_valid[bank]),
      .head_kind       (head_kind[bank]),
      .head_local      (head_local[bank]),
      .head_has_txn    (head_has_txn[bank]),
      .head_op         (head_op[bank]),
      .head_core       (head_core[bank]),
      .head_line       (head_line[bank]),
      .head_data       (head_data[bank]),
      .head_victim_tag (head_victim_tag[bank]),
      .head_recall     (head_recall[bank]),
      .head_granted    (head_granted[bank]),
      .head_count      (head_count[bank]),
      .head_segments   (head_segments[bank]),
      .pop             (pop[bank])
    );
  end

  // INVALIDATION SETS
  logic [63:0] set_read_entry;
  logic [15:0] set_read_segment;
  logic [15:0] set_read_mask;

  trk_set_store u_sets (
    .clk          (core_clk),
    .scan_en      (scan_en),
    .set_data     (set_data),
    .write_low    (set_write_low),
    .write_high   (set_write_high),
    .write_entry  (set_entry),
    .read_entry   (set_read_entry),
    .read_segment (set_read_segment),
    .read_mask    (set_read_mask)
  );

  // PAYLOAD
  logic        payload_write_a;
  logic [5:0]  payload_write_a_entry;
  logic [63:0] payload_write_a_data;
  logic        payload_write_b;
  logic [5:0]  payload_write_b_entry;
  logic [63:0] payload_write_b_data;
  logic [2:0]  read_request;
  logic [2:0]  read_need_b;
  logic [2:0][5:0] read_entry;
  logic [2:0]  read_grant;
  logic [63:0] read_a;
  logic [63:0] read_b;

  trk_payload u_payload (
    .clk           (core_clk),
    .write_a       (payload_write_a),
    .write_a_entry (payload_write_a_entry),
    .write_a_data  (payload_write_a_data),
    .write_b       (payload_write_b),
    .write_b_entry (payload_write_b_entry),
    .write_b_data  (payload_write_b_data),
    .read_request  (read_request),
    .read_need_b   (read_need_b),
    .read_entry    (read_entry),
    .read_grant    (read_grant),
    .read_a        (read_a),
    .read_b        (read_b)
  );

  // ACK COUNTERS
  logic        ack_load;
  logic [5:0]  ack_load_entry;
  logic [8:0]  ack_load_count;
  logic [63:0] ack_waiting;
  logic [63:0] ack_zero;
  logic [63:0] ack_flagged;
  logic [2:0]  old_epoch_ack_drops;
  logic [2:0]  bad_ack_drops;

  trk_ack u_acks (
    .clk             (core_clk),
    .reset           (reset),
    .epoch           (epoch_in),
    .ack_valid       (ack_valid),
    .ack_flit        (ack_flit),
    .waiting         (ack_waiting),
    .load            (ack_load),
    .load_entry      (ack_load_entry),
    .load_count      (ack_load_count),
    .zero            (ack_zero),
    .flagged         (ack_flagged),
    .old_epoch_drops (old_epoch_ack_drops),
    .bad_drops       (bad_ack_drops)
  );

  // INVALIDATIONS
  logic        inv_load;
  logic [5:0]  inv_load_entry;
  logic [15:0] inv_load_segments;
  logic [1:0]  inv_load_type;
  logic [63:0] inv_open;
  logic [63:0] inv_busy;

  trk_inv u_inv (
    .clk           (core_clk),
    .reset         (reset),
    .epoch         (epoch_in),
    .inv_valid     (inv_valid),
    .inv_flit      (inv_flit),
    .inv_credit    (inv_credit),
    .load          (inv_load),
    .load_entry    (inv_load_entry),
    .load_segments (inv_load_segments),
    .load_type     (inv_load_type),
    .open          (inv_open),
    .busy          (inv_busy),
    .read_request  (read_request[0]),
    .read_entry    (read_entry[0]),
    .read_grant    (read_grant[0]),
    .read_a        (read_a[41:0]),
    .set_entry     (set_read_entry),
    .set_segment   (set_read_segment),
    .set_mask      (set_read_mask)
  );

  assign read_need_b[0] = 1'b0;
  assign read_need_b[2] = 1'b1;

  // FABRIC
  logic [63:0] fabric_want_write;
  logic [63:0] fabric_want_read;
  logic        fabric_start;
  logic [5:0]  fabric_start_entry;
  logic        fabric_start_write;
  logic        down;
  logic        fabric_response;
  logic [5:0]  fabric_response_entry;
  logic        fabric_response_write;
  logic        fabric_response_error;
  logic [31:0] fabric_response_version;
  logic        old_epoch_response_drop;

  trk_fabric u_fabric (
    .clk              (core_clk),
    .reset            (reset),
    .epoch            (epoch_in),
    .freq_valid       (freq_valid),
    .freq_data        (freq_data),
    .freq_credit      (freq_credit),
    .frsp_valid       (frsp_valid),
    .frsp_data        (frsp_data),
    .fabric_down      (fabric_down),
    .want_write       (fabric_want_write),
    .want_read        (fabric_want_read),
    .start            (fabric_start),
    .start_entry      (fabric_start_entry),
    .start_write      (fabric_start_write),
    .read_request     (read_request[1]),
    .read_entry       (read_entry[1]),
    .read_need_b      (read_need_b[1]),
    .read_grant       (read_grant[1]),
    .read_a           (read_a[41:0]),
    .read_b           (read_b[31:0]),
    .down             (down),
    .response         (fabric_response),
    .response_entry   (fabric_response_entry),
    .response_write   (fabric_response_write),
    .response_error   (fabric_response_error),
    .response_version (fabric_response_version),
    .old_epoch_drop   (old_epoch_response_drop)
  );

  // STATUS AND OWN RESPONSES
  logic        fabric_error;
  logic        retry_push;
  logic [7:0]  retry_core;
  logic [41:0] retry_line;
  logic        retry_space;
  logic        own_valid;
  logic [2:0]  own_type;
  logic [7:0]  own_core;
  logic [41:0] own_line;
  logic [31:0] own_data;
  logic        own_pop;

  trk_config u_config (
    .clk                     (core_clk),
    .reset                   (reset),
    .cfg_valid               (cfg_valid),
    .cfg_write               (cfg_write),
    .cfg_reg                 (cfg_reg),
    .cfg_data                (cfg_data),
    .cfg_core                (cfg_core),
    .flush_active            (flush_active),
    .epoch                   (epoch_in),
    .fabric_error            (fabric_error),
    .old_epoch_ack_drops     (old_epoch_ack_drops),
    .bad_ack_drops           (bad_ack_drops),
    .old_epoch_response_drop (old_epoch_response_drop),
    .retry_push              (retry_push),
    .retry_core              (retry_core),
    .retry_line              (retry_line),
    .retry_space             (retry_space),
    .own_valid               (own_valid),
    .own_type                (own_type),
    .own_core                (own_core),
    .own_line                (own_line),
    .own_data                (own_data),
    .own_pop                 (own_pop)
  );

  // ENTRY LOGIC
  trk_control u_control (
    .clk                     (core_clk),
    .reset                   (reset),
    .head_valid              (head_valid),
    .head_kind               (head_kind),
    .head_entry_local        (head_local),
    .head_has_txn            (head_has_txn),
    .head_op                 (head_op),
    .head_core               (head_core),
    .head_line               (head_line),
    .head_data               (head_data),
    .head_victim_tag         (head_victim_tag),
    .head_recall             (head_recall),
    .head_granted            (head_granted),
    .head_count              (head_count),
    .head_segments           (head_segments),
    .pop                     (pop),
    .payload_write_a         (payload_write_a),
    .payload_write_a_entry   (payload_write_a_entry),
    .payload_write_a_data    (payload_write_a_data),
    .payload_write_b         (payload_write_b),
    .payload_write_b_entry   (payload_write_b_entry),
    .payload_write_b_data    (payload_write_b_data),
    .payload_read_request    (read_request[2]),
    .payload_read_entry      (read_entry[2]),
    .payload_read_grant      (read_grant[2]),
    .payload_read_a          (read_a[52:0]),
    .payload_read_b          (read_b[58:0]),
    .ack_load                (ack_load),
    .ack_load_entry          (ack_load_entry),
    .ack_load_count          (ack_load_count),
    .ack_waiting             (ack_waiting),
    .ack_zero                (ack_zero),
    .ack_flagged             (ack_flagged),
    .inv_load                (inv_load),
    .inv_load_entry          (inv_load_entry),
    .inv_load_segments       (inv_load_segments),
    .inv_load_type           (inv_load_type),
    .inv_open                (inv_open),
    .inv_busy                (inv_busy),
    .fabric_want_write       (fabric_want_write),
    .fabric_want_read        (fabric_want_read),
    .fabric_start            (fabric_start),
    .fabric_start_entry      (fabric_start_entry),
    .fabric_start_write      (fabric_start_write),
    .fabric_down             (down),
    .fabric_response         (fabric_response),
    .fabric_response_entry   (fabric_response_entry),
    .fabric_response_write   (fabric_response_write),
    .fabric_response_error   (fabric_response_error),
    .fabric_response_version (fabric_response_version),
    .fabric_error            (fabric_error),
    .own_valid               (own_valid),
    .own_type                (own_type),
    .own_core                (own_core),
    .own_line                (own_line),
    .own_data                (own_data),
    .own_pop                 (own_pop),
    .retry_push              (retry_push),
    .retry_core              (retry_core),
    .retry_line              (retry_line),
    .retry_space             (retry_space),
    .flush_start             (flush_start),
    .banks_ready             (banks_ready),
    .flush_active            (flush_active),
    .treq_valid              (treq_valid),
    .treq_kind               (treq_kind),
    .treq_op                 (treq_op),
    .treq_core               (treq_core),
    .treq_line               (treq_line),
    .treq_txn                (treq_txn),
    .treq_data               (treq_data),
    .treq_victim_tag         (treq_victim_tag),
    .treq_grants             (treq_grants),
    .treq_grant_cores        (treq_grant_cores),
    .treq_error              (treq_error),
    .treq_credit             (treq_credit),
    .free_valid              (free_valid),
    .free_mask               (free_mask)
  );

endmodule
