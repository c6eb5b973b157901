// Asynchronous FIFO with Gray-coded pointers crossing through synchronizer cells.
module top_async_fifo #(
  parameter int WIDTH  = 96,
  parameter int ADDR_W = 2
) (
  input  logic              scan_en,

  input  logic              write_clk,
  input  logic              write_reset,
  input  logic              write_valid,
  input  logic [WIDTH-1:0]  write_data,
  output logic [ADDR_W:0]   write_count,  // occupancy as the writer sees it

  input  logic              read_clk,
  input  logic              read_reset,
  output logic              read_valid,
  output logic [WIDTH-1:0]  read_data,
  input  logic              read_pop
);

  localparam int DEPTH = 1 << ADDR_W;

  // Each side's Gray pointer is declared here, since the other side's synchronizers read it first.
  logic [ADDR_W:0] read_gray;

  // WRITE SIDE
  logic [ADDR_W:0] write_ptr;
  logic [ADDR_W:0] write_gray;
  logic [ADDR_W:0] write_ptr_next;
  logic [ADDR_W:0] read_gray_synced;
  logic [ADDR_W:0] read_ptr_synced;
  logic            write_take;

  assign write_take = write_valid && !write_reset;
  assign write_ptr_next = write_ptr + (ADDR_W+1)'(write_take);

  always_ff @(posedge write_clk) begin
    if (write_reset) begin
      write_ptr <= '0;
      write_gray <= '0;
    end
    else begin
      write_ptr <= write_ptr_next;
      write_gray <= write_ptr_next ^ (write_ptr_next >> 1);
    end
  end

  for (genvar bit_index = 0; bit_index <= ADDR_W; bit_index++) begin : g_read_sync
    sync_cell u_sync (
      .clk (write_clk),
      .d   (read_gray[bit_index]),
      .q   (read_gray_synced[bit_index])
    );
  end

  always_comb begin
    read_ptr_synced[ADDR_W] = read_gray_synced[ADDR_W];
    for (int bit_index = ADDR_W - 1; bit_index >= 0; bit_index--) begin
      read_ptr_synced[bit_index] = read_ptr_synced[bit_index + 1] ^ read_gray_synced[bit_index];
    end
  end

  assign write_count = write_reset ? '0 : write_ptr - read_ptr_synced;

  // STORAGE
  // Written on the write clock and read through a mux on the read clock. A
  // slot is read only after the pointer synchronizers held it still for two
  // read edges.
  logic [WIDTH-1:0] slot_data [DEPTH];

  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
    logic slot_clk;

    clock_gate u_gate (
      .clk       (write_clk),
      .enable    (write_take && write_ptr[ADDR_W-1:0] == ADDR_W'(slot)),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    logic [WIDTH-1:0] stored;

    always_ff @(posedge slot_clk) begin
      stored <= write_data;
    end

    assign slot_data[slot] = stored;
  end

  // READ SIDE
  logic [ADDR_W:0] read_ptr;
  logic [ADDR_W:0] read_ptr_next;
  logic [ADDR_W:0] write_gray_synced;

  for (genvar bit_index = 0; bit_index <= ADDR_W; bit_index++) begin : g_write_sync
    sync_cell u_sync (
      .clk (read_clk),
      .d   (write_gray[bit_index]),
      .q   (write_gray_synced[bit_index])
    );
  end

  assign read_valid = !read_reset && read_gray != write_gray_synced;
  assign read_data = slot_data[read_ptr[ADDR_W-1:0]];
  assign read_ptr_next = read_ptr + (ADDR_W+1)'(read_pop && read_valid);

  always_ff @(posedge read_clk) begin
    if (read_reset) begin
      read_ptr <= '0;
      read_gray <= '0;
    end
    else begin
      read_ptr <= read_ptr_next;
      read_gray <= read_ptr_next ^ (read_ptr_next >> 1);
    end
  end

endmodule
