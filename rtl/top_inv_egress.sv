// Invalidation egress queue and its port register.
module top_inv_egress
  import dir_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic              tracker_valid,
  input  logic [FLIT_W-1:0] tracker_flit,
  output logic              tracker_credit,
  output logic              port_valid,
  output logic [FLIT_W-1:0] port_flit,
  input  logic              port_credit,
  output logic              flush_sent     // a FLUSH flit has left since the reset
);

  localparam int STORE_W  = FLIT_W - IV_TXN_LSB;    // bits [95:25]
  localparam int CREDIT_W = 8;

  // QUEUE
  logic               queued_valid;
  logic [STORE_W-1:0] queued_flit;
  logic               send;

  top_sync_fifo #(
    .WIDTH (STORE_W),
    .DEPTH (INV_QUEUE)
  ) u_queue (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .write_valid (tracker_valid),
    .write_data  (tracker_flit[FLIT_W-1:IV_TXN_LSB]),
    .read_valid  (queued_valid),
    .read_data   (queued_flit),
    .pop         (send)
  );

  // ROUTER CREDITS
  logic                credit_in;
  logic [CREDIT_W-1:0] router_credits;

  assign send = queued_valid && router_credits != '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_in <= 1'b0;
      router_credits <= '0;
      port_valid <= 1'b0;
      tracker_credit <= 1'b0;
    end
    else begin
      credit_in <= port_credit;
      router_credits <= router_credits + CREDIT_W'(credit_in) - CREDIT_W'(send);
      port_valid <= send;
      tracker_credit <= send;
    end
  end

  // FLUSH SENT
  always_ff @(posedge clk) begin
    if (reset) begin
      flush_sent <= 1'b0;
    end
    else if (send && queued_flit[IV_TYPE_LSB-IV_TXN_LSB +: 2] == INV_FLUSH) begin
      flush_sent <= 1'b1;
    end
  end

  // PORT REGISTER
  logic               port_clk;
  logic [STORE_W-1:0] port_payload;

  clock_gate u_port_gate (
    .clk       (clk),
    .enable    (send || reset),
    .scan_en   (scan_en),
    .gated_clk (port_clk)
  );

  always_ff @(posedge port_clk) begin
    if (reset) begin
      port_payload <= '0;
    end
    else begin
      port_payload <= queued_flit;
    end
  end

  assign port_flit = {port_payload, IV_TXN_LSB'(0)};

endmodule
