// Clock-domain bridge between the tracker and the memory-side fabric.
module top_bridge
  import dir_pkg::*;
(
  input  logic                 scan_en,

  // CORE SIDE
  input  logic                 core_clk,
  input  logic                 core_reset,
  input  logic                 bridge_core_reset,
  input  logic                 freq_valid,
  input  logic [FLIT_W-1:0]    freq_data,
  output logic                 freq_credit,
  output logic                 frsp_valid,
  output logic [FLIT_W-1:0]    frsp_data,
  output logic                 fabric_down,

  // FABRIC SIDE
  input  logic                 fabric_clk,
  input  logic                 bridge_fabric_reset,
  output logic                 mem_req_valid,
  input  logic                 mem_req_ready,
  output logic [FLIT_W-1:0]    mem_req_data,
  input  logic                 mem_rsp_valid,
  output logic                 mem_rsp_ready,
  input  logic [FLIT_W-1:0]    mem_rsp_data
);

  localparam int REQ_W  = FLIT_W - MQ_DATA_LSB;     // bits [95:13]
  localparam int RSP_W  = FLIT_W - MQ_ERROR_BIT;    // bits [95:12]
  localparam int ADDR_W = $clog2(FREQ_QUEUE);

  assign fabric_down = bridge_core_reset;

  // REQUEST FIFO
  logic              request_valid;
  logic [REQ_W-1:0]  request_data;
  logic [ADDR_W:0]   request_count;
  logic              request_load;
  logic              request_pop;

  top_async_fifo #(
    .WIDTH  (REQ_W),
    .ADDR_W (ADDR_W)
  ) u_request_fifo (
    .scan_en     (scan_en),
    .write_clk   (core_clk),
    .write_reset (bridge_core_reset),
    .write_valid (freq_valid),
    .write_data  (freq_data[FLIT_W-1:MQ_DATA_LSB]),
    .write_count (request_count),
    .read_clk    (fabric_clk),
    .read_reset  (bridge_fabric_reset),
    .read_valid  (request_valid),
    .read_data   (request_data),
    .read_pop    (request_pop)
  );

  // REQUEST CREDITS
  // Credits follow the count of requests taken that are no longer in the
  // FIFO. The tracker takes back all its credits while fabric_down is high
  // and ignores freq_credit then, so the count is cleared for as long as the
  // core half is in reset: a request dropped by the reset, or still queued
  // when it came, owes no credit.
  logic [ADDR_W:0] credits_owed;
  logic            credit_now;

  assign credit_now = credits_owed > request_count;

  always_ff @(posedge core_clk) begin
    if (core_reset || bridge_core_reset) begin
      credits_owed <= '0;
      freq_credit <= 1'b0;
    end
    else begin
      credits_owed <= credits_owed + (ADDR_W+1)'(freq_valid) - (ADDR_W+1)'(credit_now);
      freq_credit <= credit_now;
    end
  end

  // FABRIC REQUEST PORT
  logic             request_clk;
  logic [REQ_W-1:0] request_port_data;

  assign request_load = !mem_req_valid || mem_req_ready;
  assign request_pop = request_load && request_valid;

  always_ff @(posedge fabric_clk) begin
    if (bridge_fabric_reset) begin
      mem_req_valid <= 1'b0;
    end
    else if (request_load) begin
      mem_req_valid <= request_valid;
    end
  end

  clock_gate u_request_gate (
    .clk       (fabric_clk),
    .enable    (request_pop || bridge_fabric_reset),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (bridge_fabric_reset) begin
      request_port_data <= '0;
    end
    else begin
      request_port_data <= request_data;
    end
  end

  assign mem_req_data = {request_port_data, MQ_DATA_LSB'(0)};

  // FABRIC RESPONSE PORT
  logic             accept;
  logic             response_port_valid;
  logic [RSP_W-1:0] response_port_data;
  logic             response_clk;
  logic [ADDR_W:0]  response_count;

  assign accept = mem_rsp_valid && mem_rsp_ready;

  clock_gate u_response_gate (
    .clk       (fabric_clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_port_data <= mem_rsp_data[FLIT_W-1:MQ_ERROR_BIT];
  end

  // Ready leaves room for the flit in the port register and for one more
  // taken in the next cycle, because it is decided a cycle ahead.
  always_ff @(posedge fabric_clk) begin
    if (bridge_fabric_reset) begin
      response_port_valid <= 1'b0;
      mem_rsp_ready <= 1'b0;
    end
    else begin
      response_port_valid <= accept;
      mem_rsp_ready <= (response_count + (ADDR_W+1)'(response_port_valid) + (ADDR_W+1)'(accept)) < (ADDR_W+1)'(FREQ_QUEUE);
    end
  end

  // RESPONSE FIFO
  logic             response_valid;
  logic [RSP_W-1:0] response_data;
  logic             frsp_clk;
  logic [RSP_W-1:0] frsp_payload;

  top_async_fifo #(
    .WIDTH  (RSP_W),
    .ADDR_W (ADDR_W)
  ) u_response_fifo (
    .scan_en     (scan_en),
    .write_clk   (fabric_clk),
    .write_reset (bridge_fabric_reset),
    .write_valid (response_port_valid),
    .write_data  (response_port_data),
    .write_count (response_count),
    .read_clk    (core_clk),
    .read_reset  (bridge_core_reset),
    .read_valid  (response_valid),
    .read_data   (response_data),
    .read_pop    (1'b1)
  );

  // TRACKER RESPONSE PORT
  always_ff @(posedge core_clk) begin
    if (bridge_core_reset) begin
      frsp_valid <= 1'b0;
    end
    else begin
      frsp_valid <= response_valid;
    end
  end

  clock_gate u_frsp_gate (
    .clk       (core_clk),
    .enable    (response_valid || bridge_core_reset),
    .scan_en   (scan_en),
    .gated_clk (frsp_clk)
  );

  always_ff @(posedge frsp_clk) begin
    if (bridge_core_reset) begin
      frsp_payload <= '0;
    end
    else begin
      frsp_payload <= response_data;
    end
  end

  assign frsp_data = {frsp_payload, MQ_ERROR_BIT'(0)};

endmodule
