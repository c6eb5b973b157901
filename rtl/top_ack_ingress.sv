// Ack channel port registers, passed to the tracker every cycle.
module top_ack_ingress
  import dir_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                banks_ready,
  input  logic [3:0]          port_valid,
  input  logic [4*ACK_W-1:0]  port_flit,
  output logic [3:0]          port_credit,
  output logic [3:0]          ack_valid,
  output logic [4*ACK_W-1:0]  ack_flit
);

  // PORT REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      ack_valid <= '0;
      ack_flit <= '0;
    end
    else begin
      ack_valid <= port_valid;
      ack_flit <= port_flit;
    end
  end

  // CREDITS
  for (genvar channel = 0; channel < 4; channel++) begin : g_credit
    top_credit_return #(
      .PLACES  (ACK_BUFFER),
      .LEAVE_W (1)
    ) u_credit (
      .clk         (clk),
      .reset       (reset),
      .banks_ready (banks_ready),
      .leaves      (ack_valid[channel]),
      .credit      (port_credit[channel])
    );
  end

endmodule
