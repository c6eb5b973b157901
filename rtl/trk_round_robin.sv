// Round-robin arbiter that searches upward from the bit after its last grant.
module trk_round_robin #(
  parameter int WIDTH = 4
) (
  input  logic             clk,
  input  logic             reset,
  input  logic [WIDTH-1:0] request,
  input  logic             advance,
  output logic [WIDTH-1:0] grant
);

  localparam logic [WIDTH-1:0] ONE = {{(WIDTH-1){1'b0}}, 1'b1};

  logic [WIDTH-1:0] above_last;     // requests past the last grant
  logic [WIDTH-1:0] upper_request;
  logic [WIDTH-1:0] upper_grant;
  logic [WIDTH-1:0] lower_grant;

  assign upper_request = request & above_last;
  assign upper_grant = upper_request & (~upper_request + ONE);
  assign lower_grant = request & (~request + ONE);
  assign grant = (upper_request != '0) ? upper_grant : lower_grant;

  always_ff @(posedge clk) begin
    if (reset) begin
      above_last <= '0;
    end else if (advance && grant != '0) begin
      above_last <= ~((grant << 1) - ONE);
    end
  end

endmodule
