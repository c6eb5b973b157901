// Top level of the directory slice with its port queues, crossbar, egress, resets and fabric bridge.
module aweigh_dir
  import dir_pkg::*;
(
  // REQUEST CHANNELS
  input  logic                   req0_valid,
  input  logic                   req1_valid,
  input  logic [FLIT_W-1:0]      req0_flit,
  input  logic [FLIT_W-1:0]      req1_flit,
  output logic                   req0_credit,
  output logic                   req1_credit,

  // ACK CHANNELS
  input  logic                   ack0_valid,
  input  logic                   ack1_valid,
  input  logic                   ack2_valid,
  input  logic                   ack3_valid,
  input  logic [ACK_W-1:0]       ack0_flit,
  input  logic [ACK_W-1:0]       ack1_flit,
  input  logic [ACK_W-1:0]       ack2_flit,
  input  logic [ACK_W-1:0]       ack3_flit,
  output logic                   ack0_credit,
  output logic                   ack1_credit,
  output logic                   ack2_credit,
  output logic                   ack3_credit,

  // RESPONSE CHANNELS
  output logic                   rsp0_valid,
  output logic                   rsp1_valid,
  output logic [FLIT_W-1:0]      rsp0_flit,
  output logic [FLIT_W-1:0]      rsp1_flit,
  input  logic                   rsp0_credit,
  input  logic                   rsp1_credit,

  // INVALIDATION CHANNEL
  output logic                   inv_valid,
  output logic [FLIT_W-1:0]      inv_flit,
  input  logic                   inv_credit,

  // CORE CLOCK, RESET AND SCAN
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  // FABRIC
  output logic                   mem_req_valid,
  input  logic                   mem_req_ready,
  output logic [FLIT_W-1:0]      mem_req_data,
  input  logic                   mem_rsp_valid,
  output logic                   mem_rsp_ready,
  input  logic [FLIT_W-1:0]      mem_rsp_data,
  input  logic                   fabric_clk,
  input  logic                   fabric_rst_n
);

  localparam int TRACKER_SCAN_LSB = BANKS * BANK_CHAINS;
  localparam int TOP_SCAN_LSB     = TRACKER_SCAN_LSB + TRACKER_CHAINS;

  // RESET CONTROL
  logic partition_rst_n;
  logic core_reset;
  logic bridge_core_reset;
  logic bridge_fabric_reset;
  logic epoch;
  logic flush_start;
  logic banks_ready;

  top_reset u_reset (
    .core_clk            (core_clk),
    .fabric_clk          (fabric_clk),
    .core_rst_n          (core_rst_n),
    .fabric_rst_n        (fabric_rst_n),
    .banks_ready         (banks_ready),
    .partition_rst_n     (partition_rst_n),
    .core_reset          (core_reset),
    .bridge_core_reset   (bridge_core_reset),
    .bridge_fabric_reset (bridge_fabric_reset),
    .epoch               (epoch),
    .flush_start         (flush_start)
  );

  // HUB TO BANK WIRES
  logic [BANKS-1:0]               in_valid;
  logic [BANKS-1:0][2:0]          in_kind;
  logic [BANKS-1:0][2:0]          in_op;
  logic [BANKS-1:0][CORE_W-1:0]   in_core;
  logic [BANKS-1:0][LINE_W-1:0]   in_line;
  logic [BANKS-1:0][TXN_W-1:0]    in_txn;
  logic [BANKS-1:0]               in_has_txn;
  logic [BANKS-1:0][DATA_W-1:0]   in_data;
  logic [BANKS-1:0][TAG_W-1:0]    in_victim_tag;
  logic [BANKS-1:0][1:0]          in_grants;
  logic [BANKS-1:0][3*CORE_W-1:0] in_grant_cores;
  logic [BANKS-1:0]               in_error;
  logic [BANKS-1:0][3:0]          in_cfg_reg;

  // BANK OUTPUT WIRES
  logic [BANKS-1:0]               bank_ready;
  logic [BANKS-1:0]               rsp_valid;
  logic [BANKS-1:0][3:0]          rsp_type;
  logic [BANKS-1:0][2:0]          rsp_count;
  logic [BANKS-1:0][4*CORE_W-1:0] rsp_cores;
  logic [BANKS-1:0][LINE_W-1:0]   rsp_line;
  logic [BANKS-1:0][DATA_W-1:0]   rsp_data;
  logic [BANKS-1:0]               msg_valid;
  logic [BANKS-1:0]               msg_beat;
  logic [BANKS-1:0][3:0]          msg_kind;
  logic [BANKS-1:0][TXN_W-1:0]    msg_txn;
  logic [BANKS-1:0]               msg_has_txn;
  logic [BANKS-1:0][2:0]          msg_op;
  logic [BANKS-1:0][CORE_W-1:0]   msg_core;
  logic [BANKS-1:0][LINE_W-1:0]   msg_line;
  logic [BANKS-1:0][DATA_W-1:0]   msg_data;
  logic [BANKS-1:0][TAG_W-1:0]    msg_victim_tag;
  logic [BANKS-1:0]               msg_recall;
  logic [BANKS-1:0][3:0]          msg_granted;
  logic [BANKS-1:0][127:0]        msg_set;
  logic [BANKS-1:0]               rel_valid;
  logic [BANKS-1:0]               rel_entry;
  logic [BANKS-1:0][TXN_W-1:0]    rel_txn;

  // TRACKER WIRES
  logic [BANKS-1:0]     msg_credit;
  logic                 treq_valid;
  logic [2:0]           treq_kind;
  logic [2:0]           treq_op;
  logic [CORE_W-1:0]    treq_core;
  logic [LINE_W-1:0]    treq_line;
  logic [TXN_W-1:0]     treq_txn;
  logic [DATA_W-1:0]    treq_data;
  logic [TAG_W-1:0]     treq_victim_tag;
  logic [1:0]           treq_grants;
  logic [3*CORE_W-1:0]  treq_grant_cores;
  logic                 treq_error;
  logic                 treq_credit;
  logic                 free_valid;
  logic [TXNS-1:0]      free_mask;
  logic [3:0]           tracker_ack_valid;
  logic [4*ACK_W-1:0]   tracker_ack_flit;
  logic                 tracker_inv_valid;
  logic [FLIT_W-1:0]    tracker_inv_flit;
  logic                 tracker_inv_credit;
  logic                 freq_valid;
  logic [FLIT_W-1:0]    freq_data;
  logic                 freq_credit;
  logic                 frsp_valid;
  logic [FLIT_W-1:0]    frsp_data;
  logic                 fabric_down;
  logic                 flush_active;
  logic                 cfg_valid;
  logic                 cfg_write;
  logic [3:0]           cfg_reg;
  logic [DATA_W-1:0]    cfg_data;
  logic [CORE_W-1:0]    cfg_core;

  // REQUEST INGRESS
  logic [1:0][BANKS:0]              request_valid;
  logic [1:0][BANKS:0][FLIT_W-1:0]  request_flit;
  logic [1:0][BANKS:0][SET_W-1:0]   request_set;
  logic [1:0][BANKS:0]              request_channel;
  logic [1:0][BANKS:0]              request_to_tracker;
  logic [1:0][BANKS:0]              request_pop;
  logic                             flush_sent;

  top_ingress u_ingress0 (
    .clk                  (core_clk),
    .reset                (core_reset),
    .scan_en              (scan_en),
    .banks_ready          (banks_ready),
    .flush_sent           (flush_sent),
    .port_valid           (req0_valid),
    .port_flit            (req0_flit),
    .port_credit          (req0_credit),
    .candidate_valid      (request_valid[0]),
    .candidate_flit       (request_flit[0]),
    .candidate_set        (request_set[0]),
    .candidate_channel    (request_channel[0]),
    .candidate_to_tracker (request_to_tracker[0]),
    .pop                  (request_pop[0])
  );

  top_ingress u_ingress1 (
    .clk                  (core_clk),
    .reset                (core_reset),
    .scan_en              (scan_en),
    .banks_ready          (banks_ready),
    .flush_sent           (flush_sent),
    .port_valid           (req1_valid),
    .port_flit            (req1_flit),
    .port_credit          (req1_credit),
    .candidate_valid      (request_valid[1]),
    .candidate_flit       (request_flit[1]),
    .candidate_set        (request_set[1]),
    .candidate_channel    (request_channel[1]),
    .candidate_to_tracker (request_to_tracker[1]),
    .pop                  (request_pop[1])
  );

  // ACK INGRESS
  top_ack_ingress u_ack_ingress (
    .clk         (core_clk),
    .reset       (core_reset),
    .banks_ready (banks_ready),
    .port_valid  ({ack3_valid, ack2_valid, ack1_valid, ack0_valid}),
    .port_flit   ({ack3_flit, ack2_flit, ack1_flit, ack0_flit}),
    .port_credit ({ack3_credit, ack2_credit, ack1_credit, ack0_credit}),
    .ack_valid   (tracker_ack_valid),
    .ack_flit    (tracker_ack_flit)
  );

  // CROSSBAR
  logic [1:0]                     emitted;
  logic [1:0][BANKS:0][3:0]       source_mask;
  logic [BANKS:0][3:0]            source_type;
  logic [BANKS:0][4*CORE_W-1:0]   source_cores;
  logic [BANKS:0][LINE_W-1:0]     source_line;
  logic [BANKS:0][DATA_W-1:0]     source_data;

  top_crossbar u_crossbar (
    .clk                (core_clk),
    .reset              (core_reset),
    .scan_en            (scan_en),
    .flush_active       (flush_active),
    .treq_valid         (treq_valid),
    .treq_kind          (treq_kind),
    .treq_op            (treq_op),
    .treq_core          (treq_core),
    .treq_line          (treq_line),
    .treq_txn           (treq_txn),
    .treq_data          (treq_data),
    .treq_victim_tag    (treq_victim_tag),
    .treq_grants        (treq_grants),
    .treq_grant_cores   (treq_grant_cores),
    .treq_error         (treq_error),
    .treq_credit        (treq_credit),
    .request_valid      (request_valid),
    .request_flit       (request_flit),
    .request_set        (request_set),
    .request_channel    (request_channel),
    .request_to_tracker (request_to_tracker),
    .request_pop        (request_pop),
    .msg_credit         (msg_credit),
    .free_valid         (free_valid),
    .free_mask          (free_mask),
    .cfg_valid          (cfg_valid),
    .cfg_write          (cfg_write),
    .cfg_reg            (cfg_reg),
    .cfg_data           (cfg_data),
    .cfg_core           (cfg_core),
    .in_valid           (in_valid),
    .in_kind            (in_kind),
    .in_op              (in_op),
    .in_core            (in_core),
    .in_line            (in_line),
    .in_txn             (in_txn),
    .in_has_txn         (in_has_txn),
    .in_data            (in_data),
    .in_victim_tag      (in_victim_tag),
    .in_grants          (in_grants),
    .in_grant_cores     (in_grant_cores),
    .in_error           (in_error),
    .in_cfg_reg         (in_cfg_reg),
    .bank_ready         (bank_ready),
    .rsp_valid          (rsp_valid),
    .rsp_type           (rsp_type),
    .rsp_count          (rsp_count),
    .rsp_cores          (rsp_cores),
    .rsp_line           (rsp_line),
    .rsp_data           (rsp_data),
    .rel_valid          (rel_valid),
    .rel_entry          (rel_entry),
    .rel_txn            (rel_txn),
    .banks_ready        (banks_ready),
    .emitted            (emitted),
    .source_mask        (source_mask),
    .source_type        (source_type),
    .source_cores       (source_cores),
    .source_line        (source_line),
    .source_data        (source_data)
  );

  // RESPONSE EGRESS
  logic [1:0][$clog2(RSP_QUEUE):0] answers_taken;
  logic [1:0][$clog2(RSP_QUEUE):0] answers_sent;

  top_rsp_egress u_egress0 (
    .clk           (core_clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .source_mask   (source_mask[0]),
    .source_type   (source_type),
    .source_cores  (source_cores),
    .source_line   (source_line),
    .source_data   (source_data),
    .answers_taken (answers_taken[0]),
    .answers_sent  (answers_sent[0]),
    .other_taken   (answers_taken[1]),
    .other_sent    (answers_sent[1]),
    .emitted       (emitted[0]),
    .port_valid    (rsp0_valid),
    .port_flit     (rsp0_flit),
    .port_credit   (rsp0_credit)
  );

  top_rsp_egress u_egress1 (
    .clk           (core_clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .source_mask   (source_mask[1]),
    .source_type   (source_type),
    .source_cores  (source_cores),
    .source_line   (source_line),
    .source_data   (source_data),
    .answers_taken (answers_taken[1]),
    .answers_sent  (answers_sent[1]),
    .other_taken   (answers_taken[0]),
    .other_sent    (answers_sent[0]),
    .emitted       (emitted[1]),
    .port_valid    (rsp1_valid),
    .port_flit     (rsp1_flit),
    .port_credit   (rsp1_credit)
  );

  // INVALIDATION EGRESS
  top_inv_egress u_inv_egress (
    .clk            (core_clk),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .tracker_valid  (tracker_inv_valid),
    .tracker_flit   (tracker_inv_flit),
    .tracker_credit (tracker_inv_credit),
    .port_valid     (inv_valid),
    .port_flit      (inv_flit),
    .port_credit    (inv_credit),
    .flush_sent     (flush_sent)
  );

  // FABRIC BRIDGE
  top_bridge u_bridge (
    .scan_en             (scan_en),
    .core_clk            (core_clk),
    .core_reset          (core_reset),
    .bridge_core_reset   (bridge_core_reset),
    .freq_valid          (freq_valid),
    .freq_data           (freq_data),
    .freq_credit         (freq_credit),
    .frsp_valid          (frsp_valid),
    .frsp_data           (frsp_data),
    .fabric_down         (fabric_down),
    .fabric_clk          (fabric_clk),
    .bridge_fabric_reset (bridge_fabric_reset),
    .mem_req_valid       (mem_req_valid),
    .mem_req_ready       (mem_req_ready),
    .mem_req_data        (mem_req_data),
    .mem_rsp_valid       (mem_rsp_valid),
    .mem_rsp_ready       (mem_rsp_ready),
    .mem_rsp_data        (mem_rsp_data)
  );

  // BANKS
  dir_bank u_bank0 (
    .core_clk       (core_clk),
    .core_rst_n     (partition_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[0 * BANK_CHAINS +: BANK_CHAINS]),
    .scan_out       (scan_out[0 * BANK_CHAINS +: BANK_CHAINS]),
    .in_valid       (in_valid[0]),
    .in_kind        (in_kind[0]),
    .in_op          (in_op[0]),
    .in_core        (in_core[0]),
    .in_line        (in_line[0]),
    .in_txn         (in_txn[0]),
    .in_has_txn     (in_has_txn[0]),
    .in_data        (in_data[0]),
    .in_victim_tag  (in_victim_tag[0]),
    .in_grants      (in_grants[0]),
    .in_grant_cores (in_grant_cores[0]),
    .in_error       (in_error[0]),
    .in_cfg_reg     (in_cfg_reg[0]),
    .ready          (bank_ready[0]),
    .rsp_valid      (rsp_valid[0]),
    .rsp_type       (rsp_type[0]),
    .rsp_count      (rsp_count[0]),
    .rsp_cores      (rsp_cores[0]),
    .rsp_line       (rsp_line[0]),
    .rsp_data       (rsp_data[0]),
    .msg_valid      (msg_valid[0]),
    .msg_beat       (msg_beat[0]),
    .msg_kind       (msg_kind[0]),
    .msg_txn        (msg_txn[0]),
    .msg_has_txn    (msg_has_txn[0]),
    .msg_op         (msg_op[0]),
    .msg_core       (msg_core[0]),
    .msg_line       (msg_line[0]),
    .msg_data       (msg_data[0]),
    .msg_victim_tag (msg_victim_tag[0]),
    .msg_recall     (msg_recall[0]),
    .msg_granted    (msg_granted[0]),
    .msg_set        (msg_set[0]),
    .rel_valid      (rel_valid[0]),
    .rel_entry      (rel_entry[0]),
    .rel_txn        (rel_txn[0])
  );

  dir_bank u_bank1 (
    .core_clk       (core_clk),
    .core_rst_n     (partition_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[1 * BANK_CHAINS +: BANK_CHAINS]),
    .scan_out       (scan_out[1 * BANK_CHAINS +: BANK_CHAINS]),
    .in_valid       (in_valid[1]),
    .in_kind        (in_kind[1]),
    .in_op          (in_op[1]),
    .in_core        (in_core[1]),
    .in_line        (in_line[1]),
    .in_txn         (in_txn[1]),
    .in_has_txn     (in_has_txn[1]),
    .in_data        (in_data[1]),
    .in_victim_tag  (in_victim_tag[1]),
    .in_grants      (in_grants[1]),
    .in_grant_cores (in_grant_cores[1]),
    .in_error       (in_error[1]),
    .in_cfg_reg     (in_cfg_reg[1]),
    .ready          (bank_ready[1]),
    .rsp_valid      (rsp_valid[1]),
    .rsp_type       (rsp_type[1]),
    .rsp_count      (rsp_count[1]),
    .rsp_cores      (rsp_cores[1]),
    .rsp_line       (rsp_line[1]),
    .rsp_data       (rsp_data[1]),
    .msg_valid      (msg_valid[1]),
    .msg_beat       (msg_beat[1]),
    .msg_kind       (msg_kind[1]),
    .msg_txn        (msg_txn[1]),
    .msg_has_txn    (msg_has_txn[1]),
    .msg_op         (msg_op[1]),
    .msg_core       (msg_core[1]),
    .msg_line       (msg_line[1]),
    .msg_data       (msg_data[1]),
    .msg_victim_tag (msg_victim_tag[1]),
    .msg_recall     (msg_recall[1]),
    .msg_granted    (msg_granted[1]),
    .msg_set        (msg_set[1]),
    .rel_valid      (rel_valid[1]),
    .rel_entry      (rel_entry[1]),
    .rel_txn        (rel_txn[1])
  );

  dir_bank u_bank2 (
    .core_clk       (core_clk),
    .core_rst_n     (partition_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[2 * BANK_CHAINS +: BANK_CHAINS]),
    .scan_out       (scan_out[2 * BANK_CHAINS +: BANK_CHAINS]),
    .in_valid       (in_valid[2]),
    .in_kind        (in_kind[2]),
    .in_op          (in_op[2]),
    .in_core        (in_core[2]),
    .in_line        (in_line[2]),
    .in_txn         (in_txn[2]),
    .in_has_txn     (in_has_txn[2]),
    .in_data        (in_data[2]),
    .in_victim_tag  (in_victim_tag[2]),
    .in_grants      (in_grants[2]),
    .in_grant_cores (in_grant_cores[2]),
    .in_error       (in_error[2]),
    .in_cfg_reg     (in_cfg_reg[2]),
    .ready          (bank_ready[2]),
    .rsp_valid      (rsp_valid[2]),
    .rsp_type       (rsp_type[2]),
    .rsp_count      (rsp_count[2]),
    .rsp_cores      (rsp_cores[2]),
    .rsp_line       (rsp_line[2]),
    .rsp_data       (rsp_data[2]),
    .msg_valid      (msg_valid[2]),
    .msg_beat       (msg_beat[2]),
    .msg_kind       (msg_kind[2]),
    .msg_txn        (msg_txn[2]),
    .msg_has_txn    (msg_has_txn[2]),
    .msg_op         (msg_op[2]),
    .msg_core       (msg_core[2]),
    .msg_line       (msg_line[2]),
    .msg_data       (msg_data[2]),
    .msg_victim_tag (msg_victim_tag[2]),
    .msg_recall     (msg_recall[2]),
    .msg_granted    (msg_granted[2]),
    .msg_set        (msg_set[2]),
    .rel_valid      (rel_valid[2]),
    .rel_entry      (rel_entry[2]),
    .rel_txn        (rel_txn[2])
  );

  dir_bank u_bank3 (
    .core_clk       (core_clk),
    .core_rst_n     (partition_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3 * BANK_CHAINS +: BANK_CHAINS]),
    .scan_out       (scan_out[3 * BANK_CHAINS +: BANK_CHAINS]),
    .in_valid       (in_valid[3]),
    .in_kind        (in_kind[3]),
    .in_op          (in_op[3]),
    .in_core        (in_core[3]),
    .in_line        (in_line[3]),
    .in_txn         (in_txn[3]),
    .in_has_txn     (in_has_txn[3]),
    .in_data        (in_data[3]),
    .in_victim_tag  (in_victim_tag[3]),
    .in_grants      (in_grants[3]),
    .in_grant_cores (in_grant_cores[3]),
    .in_error       (in_error[3]),
    .in_cfg_reg     (in_cfg_reg[3]),
    .ready          (bank_ready[3]),
    .rsp_valid      (rsp_valid[3]),
    .rsp_type       (rsp_type[3]),
    .rsp_count      (rsp_count[3]),
    .rsp_cores      (rsp_cores[3]),
    .rsp_line       (rsp_line[3]),
    .rsp_data       (rsp_data[3]),
    .msg_valid      (msg_valid[3]),
    .msg_beat       (msg_beat[3]),
    .msg_kind       (msg_kind[3]),
    .msg_txn        (msg_txn[3]),
    .msg_has_txn    (msg_has_txn[3]),
    .msg_op         (msg_op[3]),
    .msg_core       (msg_core[3]),
    .msg_line       (msg_line[3]),
    .msg_data       (msg_data[3]),
    .msg_victim_tag (msg_victim_tag[3]),
    .msg_recall     (msg_recall[3]),
    .msg_granted    (msg_granted[3]),
    .msg_set        (msg_set[3]),
    .rel_valid      (rel_valid[3]),
    .rel_entry      (rel_entry[3]),
    .rel_txn        (rel_txn[3])
  );

  // MESSAGE RELAYS
  logic [BANKS-1:0]               relay_valid;
  logic [BANKS-1:0]               relay_beat;
  logic [BANKS-1:0][3:0]          relay_kind;
  logic [BANKS-1:0][TXN_W-1:0]    relay_txn;
  logic [BANKS-1:0]               relay_has_txn;
  logic [BANKS-1:0][2:0]          relay_op;
  logic [BANKS-1:0][CORE_W-1:0]   relay_core;
  logic [BANKS-1:0][LINE_W-1:0]   relay_line;
  logic [BANKS-1:0][DATA_W-1:0]   relay_data;
  logic [BANKS-1:0][TAG_W-1:0]    relay_victim_tag;
  logic [BANKS-1:0]               relay_recall;
  logic [BANKS-1:0][3:0]          relay_granted;
  logic [BANKS-1:0][127:0]        relay_set;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_relay
    top_msg_relay u_relay (
      .clk            (core_clk),
      .reset          (core_reset),
      .scan_en        (scan_en),
      .bank_valid     (msg_valid[bank]),
      .bank_beat      (msg_beat[bank]),
      .bank_header    ({msg_kind[bank], msg_txn[bank], msg_has_txn[bank], msg_op[bank], msg_core[bank], msg_line[bank],
                        msg_data[bank], msg_victim_tag[bank], msg_recall[bank], msg_granted[bank]}),
      .bank_set       (msg_set[bank]),
      .tracker_valid  (relay_valid[bank]),
      .tracker_beat   (relay_beat[bank]),
      .tracker_header ({relay_kind[bank], relay_txn[bank], relay_has_txn[bank], relay_op[bank], relay_core[bank], relay_line[bank],
                        relay_data[bank], relay_victim_tag[bank], relay_recall[bank], relay_granted[bank]}),
      .tracker_set    (relay_set[bank]),
      .tracker_credit (msg_credit[bank])
    );
  end

  // TRACKER
  dir_tracker u_tracker (
    .core_clk         (core_clk),
    .core_rst_n       (partition_rst_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in[TRACKER_SCAN_LSB +: TRACKER_CHAINS]),
    .scan_out         (scan_out[TRACKER_SCAN_LSB +: TRACKER_CHAINS]),
    .msg_valid        (relay_valid),
    .msg_beat         (relay_beat),
    .msg_kind         (relay_kind),
    .msg_txn          (relay_txn),
    .msg_has_txn      (relay_has_txn),
    .msg_op           (relay_op),
    .msg_core         (relay_core),
    .msg_line         (relay_line),
    .msg_data         (relay_data),
    .msg_victim_tag   (relay_victim_tag),
    .msg_recall       (relay_recall),
    .msg_granted      (relay_granted),
    .msg_set          (relay_set),
    .msg_credit       (msg_credit),
    .treq_valid       (treq_valid),
    .treq_kind        (treq_kind),
    .treq_op          (treq_op),
    .treq_core        (treq_core),
    .treq_line        (treq_line),
    .treq_txn         (treq_txn),
    .treq_data        (treq_data),
    .treq_victim_tag  (treq_victim_tag),
    .treq_grants      (treq_grants),
    .treq_grant_cores (treq_grant_cores),
    .treq_error       (treq_error),
    .treq_credit      (treq_credit),
    .free_valid       (free_valid),
    .free_mask        (free_mask),
    .ack_valid        (tracker_ack_valid),
    .ack_flit         (tracker_ack_flit),
    .inv_valid        (tracker_inv_valid),
    .inv_flit         (tracker_inv_flit),
    .inv_credit       (tracker_inv_credit),
    .freq_valid       (freq_valid),
    .freq_data        (freq_data),
    .freq_credit      (freq_credit),
    .frsp_valid       (frsp_valid),
    .frsp_data        (frsp_data),
    .fabric_down      (fabric_down),
    .epoch            (epoch),
    .flush_start      (flush_start),
    .banks_ready      (banks_ready),
    .flush_active     (flush_active),
    .cfg_valid        (cfg_valid),
    .cfg_write        (cfg_write),
    .cfg_reg          (cfg_reg),
    .cfg_data         (cfg_data),
    .cfg_core         (cfg_core)
  );

  // TOP SCAN CHAINS
  // The top's own chains are stitched after placement; until then their
  // outputs are held low.
  assign scan_out[TOP_SCAN_LSB +: TOP_CORE_CHAINS + TOP_FABRIC_CHAINS] = '0;

endmodule
