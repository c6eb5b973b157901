// Ingress credit return after reset and for every flit that leaves the buffer.
module top_credit_return #(
  parameter int PLACES  = 16,
  parameter int LEAVE_W = 3
) (
  input  logic               clk,
  input  logic               reset,
  input  logic               banks_ready,
  input  logic [LEAVE_W-1:0] leaves,
  output logic               credit
);

  localparam int COUNT_W = $clog2(PLACES + 1);

  logic               granted;
  logic [COUNT_W-1:0] pending;
  logic               grant_now;
  logic               send;

  assign grant_now = banks_ready && !granted;
  assign send = pending != '0 || leaves != '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      granted <= 1'b0;
      pending <= '0;
      credit <= 1'b0;
    end
    else begin
      granted <= granted || banks_ready;
      pending <= pending + COUNT_W'(leaves) + (grant_now ? COUNT_W'(PLACES) : '0) - COUNT_W'(send);
      credit <= send;
    end
  end

endmodule
