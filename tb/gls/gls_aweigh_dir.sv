package gls_level;
  localparam string LEVEL = "aweigh_dir";
  localparam int CHAINS = 182;
  localparam int CONTROLS = 13;
  localparam string CONTROL_NAMES [CONTROLS] = '{"req0_credit", "req1_credit", "ack0_credit", "ack1_credit",
    "ack2_credit", "ack3_credit", "rsp0_valid", "rsp1_valid", "inv_valid", "mem_req_valid", "mem_rsp_ready",
    "mem_req_data[94]", "mem_req_data[95]"};
  localparam logic [CONTROLS-1:0] FABRIC_CONTROLS = 13'b1_1110_0000_0000;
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

  logic [95:0] mem_req_data;
  assign control[12:11] = mem_req_data[95:94];   // fabric request op

  // An idle memory side stands ready, and an idle router returns no credit.
  aweigh_dir u_dut (
    .req0_valid    (1'b0),
    .req1_valid    (1'b0),
    .req0_flit     (96'd0),
    .req1_flit     (96'd0),
    .req0_credit   (control[0]),
    .req1_credit   (control[1]),
    .ack0_valid    (1'b0),
    .ack1_valid    (1'b0),
    .ack2_valid    (1'b0),
    .ack3_valid    (1'b0),
    .ack0_flit     (16'd0),
    .ack1_flit     (16'd0),
    .ack2_flit     (16'd0),
    .ack3_flit     (16'd0),
    .ack0_credit   (control[2]),
    .ack1_credit   (control[3]),
    .ack2_credit   (control[4]),
    .ack3_credit   (control[5]),
    .rsp0_valid    (control[6]),
    .rsp1_valid    (control[7]),
    .rsp0_flit     (),
    .rsp1_flit     (),
    .rsp0_credit   (1'b0),
    .rsp1_credit   (1'b0),
    .inv_valid     (control[8]),
    .inv_flit      (),
    .inv_credit    (1'b0),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .mem_req_valid (control[9]),
    .mem_req_ready (1'b1),
    .mem_req_data  (mem_req_data),
    .mem_rsp_valid (1'b0),
    .mem_rsp_ready (control[10]),
    .mem_rsp_data  (96'd0),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n)
  );

endmodule
