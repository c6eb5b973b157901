// Small single-clock FIFO with a registered head.
module top_sync_fifo #(
  parameter int WIDTH = 96,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data,
  input  logic             pop
);

  localparam int ADDR_W = $clog2(DEPTH);

  logic [ADDR_W-1:0] write_ptr;
  logic [ADDR_W-1:0] read_ptr;
  logic [ADDR_W-1:0] read_ptr_next;
  logic [ADDR_W:0]   count;
  logic [ADDR_W:0]   count_next;
  logic              take;
  logic [WIDTH-1:0]  slot_data [DEPTH];

  assign take = pop && read_valid;
  assign read_ptr_next = read_ptr + ADDR_W'(take);
  assign count_next = count + (ADDR_W+1)'(write_valid) - (ADDR_W+1)'(take);

  // POINTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
      read_valid <= 1'b0;
    end
    else begin
      write_ptr <= write_ptr + ADDR_W'(write_valid);
      read_ptr <= read_ptr_next;
      count <= count_next;
      read_valid <= count_next != '0;
    end
  end

  // SLOTS
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
    logic             slot_clk;
    logic [WIDTH-1:0] stored;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (write_valid && write_ptr == ADDR_W'(slot)),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      stored <= write_data;
    end

    assign slot_data[slot] = stored;
  end

  // HEAD REGISTER
  // The head is kept in its own register so that the consumer's decision
  // starts from a flop; a flit written into an empty place at the head
  // goes there directly. It is reset because the consumer's choices read it
  // before read_valid qualifies them.
  logic             head_clk;
  logic             head_load;
  logic [WIDTH-1:0] head_next;

  assign head_load = take || (write_valid && count == '0);
  assign head_next = (write_valid && write_ptr == read_ptr_next) ? write_data : slot_data[read_ptr_next];

  clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load || reset),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (reset) begin
      read_data <= '0;
    end
    else begin
      read_data <= head_next;
    end
  end

endmodule
