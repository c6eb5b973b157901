package gls_level;
  localparam string LEVEL = "dir_bank";
  localparam int CHAINS = 16;
  localparam int CONTROLS = 9;
  localparam string CONTROL_NAMES [CONTROLS] = '{"ready", "rsp_valid", "msg_valid", "msg_beat", "rel_valid",
    "msg_kind[0]", "msg_kind[1]", "msg_kind[2]", "msg_kind[3]"};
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

  dir_bank u_dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .in_valid       (1'b0),
    .in_kind        (3'd0),
    .in_op          (3'd0),
    .in_core        (8'd0),
    .in_line        (42'd0),
    .in_txn         (6'd0),
    .in_has_txn     (1'b0),
    .in_data        (32'd0),
    .in_victim_tag  (27'd0),
    .in_grants      (2'd0),
    .in_grant_cores (24'd0),
    .in_error       (1'b0),
    .in_cfg_reg     (4'd0),
    .ready          (control[0]),
    .rsp_valid      (control[1]),
    .rsp_type       (),
    .rsp_count      (),
    .rsp_cores      (),
    .rsp_line       (),
    .rsp_data       (),
    .msg_valid      (control[2]),
    .msg_beat       (control[3]),
    .msg_kind       (control[8:5]),
    .msg_txn        (),
    .msg_has_txn    (),
    .msg_op         (),
    .msg_core       (),
    .msg_line       (),
    .msg_data       (),
    .msg_victim_tag (),
    .msg_recall     (),
    .msg_granted    (),
    .msg_set        (),
    .rel_valid      (control[4]),
    .rel_entry      (),
    .rel_txn        ()
  );

endmodule
