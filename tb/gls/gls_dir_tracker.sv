package gls_level;
  localparam string LEVEL = "dir_tracker";
  localparam int CHAINS = 80;
  localparam int CONTROLS = 12;
  localparam string CONTROL_NAMES [CONTROLS] = '{"msg_credit[0]", "msg_credit[1]", "msg_credit[2]", "msg_credit[3]",
    "treq_valid", "free_valid", "inv_valid", "freq_valid", "flush_active", "treq_kind[0]", "treq_kind[1]",
    "treq_kind[2]"};
  localparam logic [CONTROLS-1:0] FABRIC_CONTROLS = '0;
endpackage

module gls_harness
  import gls_level::*;
(
  input  logic                core_clk,
  input  logic                fabric_clk,
  input  logic                core_rst_n,
  input  logic                fabric_rst_n,
  input  logic                scan_en,
  input  logic [CHAINS-1:0]   scan_in,
  output logic [CHAINS-1:0]   scan_out,
  output logic [CONTROLS-1:0] control
);

  // The banks are taken as ready, as they are once their sweep is done.
  dir_tracker u_dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .msg_valid        (4'd0),
    .msg_beat         (4'd0),
    .msg_kind         (16'd0),
    .msg_txn          (24'd0),
    .msg_has_txn      (4'd0),
    .msg_op           (12'd0),
    .msg_core         (32'd0),
    .msg_line         (168'd0),
    .msg_data         (128'd0),
    .msg_victim_tag   (108'd0),
    .msg_recall       (4'd0),
    .msg_granted      (16'd0),
    .msg_set          (512'd0),
    .msg_credit       (control[3:0]),
    .treq_valid       (control[4]),
    .treq_kind        (control[11:9]),
    .treq_op          (),
    .treq_core        (),
    .treq_line        (),
    .treq_txn         (),
    .treq_data        (),
    .treq_victim_tag  (),
    .treq_grants      (),
    .treq_grant_cores (),
    .treq_error       (),
    .treq_credit      (1'b0),
    .free_valid       (control[5]),
    .free_mask        (),
    .ack_valid        (4'd0),
    .ack_flit         (64'd0),
    .inv_valid        (control[6]),
    .inv_flit         (),
    .inv_credit       (1'b0),
    .freq_valid       (control[7]),
    .freq_data        (),
    .freq_credit      (1'b0),
    .frsp_valid       (1'b0),
    .frsp_data        (96'd0),
    .fabric_down      (1'b0),
    .epoch            (1'b0),
    .flush_start      (1'b0),
    .banks_ready      (1'b1),
    .flush_active     (control[8]),
    .cfg_valid        (1'b0),
    .cfg_write        (1'b0),
    .cfg_reg          (4'd0),
    .cfg_data         (32'd0),
    .cfg_core         (8'd0)
  );

endmodule
