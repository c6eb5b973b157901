// Formal harnesses of the bridge FIFO and of the bridge's writers around it.
package fifo_proof_pkg;

  typedef logic [15:0] code_t;

  function automatic code_t gray_of(code_t binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic code_t binary_of(code_t gray);
    code_t binary;
    binary = gray;
    for (int shift = 1; shift < 16; shift = shift * 2) begin
      binary = binary ^ (binary >> shift);
    end
    return binary;
  endfunction

endpackage

// POINTER INVARIANTS
// One FIFO's pointers and their images in the other domain. Every proof needs them, since
// either clock may stop for longer than the induction depth. Each side's pointers are clear
// once it has had an edge in reset, and each synchronizer holds the cleared pointer once it
// has had two edges after both sides cleared. From then on each pointer and its images lag
// one another in a chain whose span is at most the depth, and all stay clear until the writer
// leaves reset.
module fifo_pointer_check
  import fifo_proof_pkg::*;
#(
  parameter int ADDR_W  = 2,
  parameter int SUPPORT = 1
) (
  input  logic            write_reset,
  input  logic            read_reset,
  input  logic            write_cleared,
  input  logic            read_cleared,
  input  logic [1:0]      write_flush,
  input  logic [1:0]      read_flush,
  input  logic [ADDR_W:0] write_ptr,
  input  logic [ADDR_W:0] write_gray,
  input  logic [ADDR_W:0] read_ptr,
  input  logic [ADDR_W:0] read_gray,
  input  logic [ADDR_W:0] read_gray_first,
  input  logic [ADDR_W:0] read_gray_synced,
  input  logic [ADDR_W:0] write_gray_first,
  input  logic [ADDR_W:0] write_gray_synced,
  output logic [ADDR_W:0] write_synced_ptr
);

  localparam int DEPTH = 1 << ADDR_W;

  typedef logic [ADDR_W:0] pointer_t;

  pointer_t read_first_ptr;
  pointer_t read_synced_ptr;
  pointer_t write_first_ptr;
  int       chain_span;

  assign read_first_ptr = pointer_t'(binary_of(code_t'(read_gray_first)));
  assign read_synced_ptr = pointer_t'(binary_of(code_t'(read_gray_synced)));
  assign write_first_ptr = pointer_t'(binary_of(code_t'(write_gray_first)));
  assign write_synced_ptr = pointer_t'(binary_of(code_t'(write_gray_synced)));
  assign chain_span = int'(pointer_t'(read_first_ptr - read_synced_ptr)) + int'(pointer_t'(read_ptr - read_first_ptr))
    + int'(pointer_t'(write_synced_ptr - read_ptr)) + int'(pointer_t'(write_first_ptr - write_synced_ptr))
    + int'(pointer_t'(write_ptr - write_first_ptr));

  always_comb begin
    if (SUPPORT != 0) begin
      if (write_cleared) begin
        pointer_write_gray: assert (write_gray == pointer_t'(gray_of(code_t'(write_ptr))));
        if (write_reset) begin
          pointer_write_zero: assert (write_ptr == '0);
        end
      end
      if (read_cleared) begin
        pointer_read_gray: assert (read_gray == pointer_t'(gray_of(code_t'(read_ptr))));
        if (read_reset) begin
          pointer_read_zero: assert (read_ptr == '0);
        end
      end
      if (write_flush != 2'd0 && read_reset) begin
        pointer_read_first_cleared: assert (read_gray_first == '0);
      end
      if (write_flush == 2'd2 && read_reset) begin
        pointer_read_synced_cleared: assert (read_gray_synced == '0);
      end
      if (read_flush != 2'd0 && write_reset) begin
        pointer_write_first_cleared: assert (write_gray_first == '0);
      end
      if (read_flush == 2'd2 && write_reset) begin
        pointer_write_synced_cleared: assert (write_gray_synced == '0);
      end
      if (write_flush == 2'd2 && read_flush == 2'd2) begin
        pointer_chain: assert (chain_span <= DEPTH);
        if (write_reset) begin
          pointer_nothing_written: assert (read_ptr == '0 && read_gray_first == '0 && read_gray_synced == '0
            && write_gray_first == '0 && write_gray_synced == '0);
        end
      end
    end
  end

endmodule

// FIFO HARNESS
module fifo_proof
  import fifo_proof_pkg::*;
#(
  parameter int WIDTH       = 83,
  parameter int ADDR_W      = 2,
  parameter int CHECK_GRAY  = 1,
  parameter int CHECK_SLOTS = 1,
  parameter int CHECK_DATA  = 1,
  parameter int SUPPORT     = 1
) (
  input logic             write_clk,
  input logic             read_clk,
  input logic             write_release,
  input logic             read_release,
  input logic             write_valid,
  input logic [WIDTH-1:0] write_data,
  input logic             read_pop,
  input logic             track_this
);

  localparam int DEPTH = 1 << ADDR_W;

  typedef logic [ADDR_W:0] pointer_t;

  // DESIGN
  logic             write_reset = 1'b1;
  logic             read_reset = 1'b1;
  pointer_t         write_count;
  logic             read_valid;
  logic [WIDTH-1:0] read_data;

  top_async_fifo #(
    .WIDTH  (WIDTH),
    .ADDR_W (ADDR_W)
  ) u_fifo (
    .scan_en     (1'b0),
    .write_clk   (write_clk),
    .write_reset (write_reset),
    .write_valid (write_valid),
    .write_data  (write_data),
    .write_count (write_count),
    .read_clk    (read_clk),
    .read_reset  (read_reset),
    .read_valid  (read_valid),
    .read_data   (read_data),
    .read_pop    (read_pop)
  );

  // INTERNAL STATE
  pointer_t         write_ptr;
  pointer_t         write_gray;
  pointer_t         read_ptr;
  pointer_t         read_gray;
  pointer_t         read_gray_first;   // first synchronizer stage, write side
  pointer_t         read_gray_synced;
  pointer_t         write_gray_first;  // first synchronizer stage, read side
  pointer_t         write_gray_synced;
  logic [DEPTH-1:0] slot_enable;
  logic [WIDTH-1:0] slot_word [DEPTH];

  assign write_ptr = u_fifo.write_ptr;
  assign write_gray = u_fifo.write_gray;
  assign read_ptr = u_fifo.read_ptr;
  assign read_gray = u_fifo.read_gray;
  assign read_gray_synced = u_fifo.read_gray_synced;
  assign write_gray_synced = u_fifo.write_gray_synced;

  for (genvar bit_index = 0; bit_index <= ADDR_W; bit_index++) begin : g_stage
    assign read_gray_first[bit_index] = u_fifo.g_read_sync[bit_index].u_sync.first_stage;
    assign write_gray_first[bit_index] = u_fifo.g_write_sync[bit_index].u_sync.first_stage;
  end

  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
    assign slot_enable[slot] = u_fifo.g_slot[slot].u_gate.enable;
    assign slot_word[slot] = u_fifo.g_slot[slot].stored;
  end

  // RESET SEQUENCE
  // Both halves start in reset. A half may leave it once each side has cleared its pointers
  // and each synchronizer has taken the cleared pointer on two edges of its own clock. Reset
  // is not entered again, because a later reset of one half is the job of the reset block.
  logic       write_cleared = 1'b0;
  logic       read_cleared = 1'b0;
  logic [1:0] write_flush = '0;    // write edges since both sides cleared
  logic [1:0] read_flush = '0;     // read edges since both sides cleared
  logic       both_cleared;
  logic       flushed;

  assign both_cleared = write_cleared && read_cleared;
  assign flushed = write_flush == 2'd2 && read_flush == 2'd2;

  always_ff @(posedge write_clk) begin
    write_cleared <= write_cleared || write_reset;
    if (both_cleared && write_flush != 2'd2) begin
      write_flush <= write_flush + 2'd1;
    end
    if (flushed && write_release) begin
      write_reset <= 1'b0;
    end
  end

  always_ff @(posedge read_clk) begin
    read_cleared <= read_cleared || read_reset;
    if (both_cleared && read_flush != 2'd2) begin
      read_flush <= read_flush + 2'd1;
    end
    if (flushed && read_release) begin
      read_reset <= 1'b0;
    end
  end

  // WRITER CONTRACT
  // The bridge writes only while the count that the FIFO shows its writer is below the depth.
  always_comb begin
    assume (!write_valid || write_count < DEPTH);
  end

  // TRANSFER COUNTS
  // Words taken and words popped since reset, counted outside the design.
  pointer_t write_total;
  pointer_t pop_total;
  pointer_t occupancy;

  always_ff @(posedge write_clk) begin
    if (write_reset) begin
      write_total <= '0;
    end
    else if (write_valid) begin
      write_total <= write_total + 1'b1;
    end
  end

  always_ff @(posedge read_clk) begin
    if (read_reset) begin
      pop_total <= '0;
    end
    else if (read_valid && read_pop) begin
      pop_total <= pop_total + 1'b1;
    end
  end

  assign occupancy = write_total - pop_total;

  // POINTER INVARIANTS
  pointer_t write_synced_ptr;

  fifo_pointer_check #(
    .ADDR_W  (ADDR_W),
    .SUPPORT (SUPPORT)
  ) u_pointers (
    .write_reset       (write_reset),
    .read_reset        (read_reset),
    .write_cleared     (write_cleared),
    .read_cleared      (read_cleared),
    .write_flush       (write_flush),
    .read_flush        (read_flush),
    .write_ptr         (write_ptr),
    .write_gray        (write_gray),
    .read_ptr          (read_ptr),
    .read_gray         (read_gray),
    .read_gray_first   (read_gray_first),
    .read_gray_synced  (read_gray_synced),
    .write_gray_first  (write_gray_first),
    .write_gray_synced (write_gray_synced),
    .write_synced_ptr  (write_synced_ptr)
  );

  always_comb begin
    if (SUPPORT != 0) begin
      if (!write_cleared) begin
        pointer_write_in_reset: assert (write_reset);
      end
      if (!read_cleared) begin
        pointer_read_in_reset: assert (read_reset);
      end
      if (!flushed) begin
        pointer_hold_write: assert (write_reset);
        pointer_hold_read: assert (read_reset);
      end
      if (write_flush != 2'd0 || read_flush != 2'd0) begin
        pointer_both_cleared: assert (both_cleared);
      end
      if (write_cleared) begin
        pointer_write_total: assert (write_total == write_ptr);
      end
      if (read_cleared) begin
        pointer_pop_total: assert (pop_total == read_ptr);
      end
    end
  end

  // GRAY POINTERS
  // Outside reset each Gray register changes in at most one bit from one edge of its own
  // clock to the next.
  pointer_t write_gray_before;
  pointer_t write_ptr_before;
  logic     write_reset_before;
  logic     write_ticked = 1'b0;
  pointer_t read_gray_before;
  pointer_t read_ptr_before;
  logic     read_reset_before;
  logic     read_ticked = 1'b0;
  pointer_t write_gray_step;
  pointer_t read_gray_step;

  always_ff @(posedge write_clk) begin
    write_gray_before <= write_gray;
    write_ptr_before <= write_ptr;
    write_reset_before <= write_reset;
    write_ticked <= write_cleared;
  end

  always_ff @(posedge read_clk) begin
    read_gray_before <= read_gray;
    read_ptr_before <= read_ptr;
    read_reset_before <= read_reset;
    read_ticked <= read_cleared;
  end

  assign write_gray_step = write_gray ^ write_gray_before;
  assign read_gray_step = read_gray ^ read_gray_before;

  if (CHECK_GRAY != 0) begin : g_gray
    always_comb begin
      if (write_ticked && !write_reset_before) begin
        gray_write_one_bit: assert ((write_gray_step & (write_gray_step - 1'b1)) == '0);
      end
      if (read_ticked && !read_reset_before) begin
        gray_read_one_bit: assert ((read_gray_step & (read_gray_step - 1'b1)) == '0);
      end
      if (SUPPORT != 0 && write_ticked) begin
        pointer_write_before: assert (write_gray_before == pointer_t'(gray_of(code_t'(write_ptr_before))));
        if (!write_reset_before) begin
          pointer_write_advance: assert (pointer_t'(write_ptr - write_ptr_before) <= 1);
        end
      end
      if (SUPPORT != 0 && read_ticked) begin
        pointer_read_before: assert (read_gray_before == pointer_t'(gray_of(code_t'(read_ptr_before))));
        if (!read_reset_before) begin
          pointer_read_advance: assert (pointer_t'(read_ptr - read_ptr_before) <= 1);
        end
      end
    end
  end

  // SLOTS
  // A slot between the read pointer and the synchronized write pointer may be taken by the
  // reader, so its clock must stay shut until the read pointer has passed it. The reader
  // never sees an empty FIFO as valid, and the writer's count is never below the real one.
  logic [DEPTH-1:0] slot_readable;
  pointer_t         readable_span;

  assign readable_span = write_synced_ptr - read_ptr;

  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_window
    assign slot_readable[slot] = flushed && pointer_t'(ADDR_W'(ADDR_W'(slot) - read_ptr[ADDR_W-1:0])) < readable_span;
  end

  if (CHECK_SLOTS != 0) begin : g_slots
    always_comb begin
      slots_no_write_while_readable: assert ((slot_enable & slot_readable) == '0);
      if (!read_reset) begin
        slots_no_underflow: assert (!read_valid || occupancy != '0);
      end
      if (flushed) begin
        slots_no_overflow: assert (occupancy <= DEPTH);
      end
      if (flushed && !write_reset) begin
        slots_count_covers: assert (write_count >= occupancy && write_count <= DEPTH);
      end
    end
  end

  // WORD ORDER
  // One write, chosen freely, is tracked. The pop with the same sequence number must see
  // that word at the output, so every word comes out once, unchanged and in order.
  logic             tracked = 1'b0;
  logic             tracked_popped = 1'b0;
  logic [WIDTH-1:0] tracked_word;
  pointer_t         tracked_index;
  logic             tracked_at_head;

  always_ff @(posedge write_clk) begin
    if (write_reset) begin
      tracked <= 1'b0;
    end
    else if (!tracked && write_valid && track_this) begin
      tracked <= 1'b1;
      tracked_word <= write_data;
      tracked_index <= write_total;
    end
  end

  assign tracked_at_head = tracked && !tracked_popped && pop_total == tracked_index;

  always_ff @(posedge read_clk) begin
    if (read_reset) begin
      tracked_popped <= 1'b0;
    end
    else if (tracked_at_head && read_valid && read_pop) begin
      tracked_popped <= 1'b1;
    end
  end

  if (CHECK_DATA != 0) begin : g_data
    always_comb begin
      if (tracked_at_head && read_valid) begin
        data_word_out: assert (read_data == tracked_word);
      end
      if (SUPPORT != 0) begin
        if (tracked) begin
          tracked_running: assert (!write_reset && write_cleared);
        end
        if (tracked_popped) begin
          tracked_popped_once: assert (tracked && !read_reset);
        end
        if (tracked && !tracked_popped) begin
          tracked_in_flight: assert (pointer_t'(tracked_index - pop_total) < occupancy);
          tracked_slot_holds: assert (slot_word[tracked_index[ADDR_W-1:0]] == tracked_word);
        end
      end
    end
  end

  // REACH
  // Checked in cover mode, so that the assumptions are seen to leave the interesting cases open.
  logic was_full = 1'b0;

  always_ff @(posedge write_clk) begin
    if (write_count == DEPTH) begin
      was_full <= 1'b1;
    end
  end

  always_comb begin
    reach_full: cover (was_full);
    reach_wrap: cover (write_ptr == '0 && tracked && pop_total != '0 && !write_reset);
    reach_tracked_after_full: cover (was_full && tracked_popped && read_ptr == DEPTH + 2);
  end

endmodule

// BRIDGE HARNESS
// The FIFO proofs assume that a writer raises write_valid only while write_count is below the
// depth. Here the bridge is run between a model of the tracker's credit loop and a free fabric,
// and both of its writers are shown to keep that rule.
module fifo_bridge_proof
  import dir_pkg::*;
#(
  parameter int REQUEST_ADDR_W  = 2,
  parameter int RESPONSE_ADDR_W = 2,
  parameter int SUPPORT         = 1
) (
  input logic              core_clk,
  input logic              fabric_clk,
  input logic              core_release,
  input logic              bridge_core_release,
  input logic              bridge_fabric_release,
  input logic              start_choice,
  input logic              send_choice,
  input logic [FLIT_W-1:0] freq_data,
  input logic              mem_req_ready,
  input logic              mem_rsp_valid,
  input logic [FLIT_W-1:0] mem_rsp_data
);

  localparam int REQUEST_DEPTH = 1 << REQUEST_ADDR_W;
  localparam int RESPONSE_DEPTH = 1 << RESPONSE_ADDR_W;

  // DESIGN
  logic              core_reset = 1'b1;
  logic              bridge_core_reset = 1'b1;
  logic              bridge_fabric_reset = 1'b1;
  logic              freq_valid;
  logic              freq_credit;
  logic              frsp_valid;
  logic [FLIT_W-1:0] frsp_data;
  logic              fabric_down;
  logic              mem_req_valid;
  logic [FLIT_W-1:0] mem_req_data;
  logic              mem_rsp_ready;

  top_bridge u_bridge (
    .scan_en             (1'b0),
    .core_clk            (core_clk),
    .core_reset          (core_reset),
    .bridge_core_reset   (bridge_core_reset),
    .freq_valid          (freq_valid),
    .freq_data           (freq_data),
    .freq_credit         (freq_credit),
    .frsp_valid          (frsp_valid),
    .frsp_data           (frsp_data),
    .fabric_down         (fabric_down),
    .fabric_clk          (fabric_clk),
    .bridge_fabric_reset (bridge_fabric_reset),
    .mem_req_valid       (mem_req_valid),
    .mem_req_ready       (mem_req_ready),
    .mem_req_data        (mem_req_data),
    .mem_rsp_valid       (mem_rsp_valid),
    .mem_rsp_ready       (mem_rsp_ready),
    .mem_rsp_data        (mem_rsp_data)
  );

  // RESET SEQUENCE
  // The FIFO harness's sequence, with the core half as the request writer and the response
  // reader. The core half of the bridge leaves reset only after the top's core reset, as the
  // reset block orders them.
  logic       core_cleared = 1'b0;
  logic       fabric_cleared = 1'b0;
  logic [1:0] core_flush = '0;
  logic [1:0] fabric_flush = '0;
  logic       both_cleared;
  logic       flushed;

  assign both_cleared = core_cleared && fabric_cleared;
  assign flushed = core_flush == 2'd2 && fabric_flush == 2'd2;

  always_ff @(posedge core_clk) begin
    core_cleared <= core_cleared || bridge_core_reset;
    if (both_cleared && core_flush != 2'd2) begin
      core_flush <= core_flush + 2'd1;
    end
    if (core_release) begin
      core_reset <= 1'b0;
    end
    if (flushed && !core_reset && bridge_core_release) begin
      bridge_core_reset <= 1'b0;
    end
  end

  always_ff @(posedge fabric_clk) begin
    fabric_cleared <= fabric_cleared || bridge_fabric_reset;
    if (both_cleared && fabric_flush != 2'd2) begin
      fabric_flush <= fabric_flush + 2'd1;
    end
    if (flushed && bridge_fabric_release) begin
      bridge_fabric_reset <= 1'b0;
    end
  end

  // TRACKER CREDIT LOOP
  // The tracker's own credit counter, port registers and down flag. A request may start
  // whenever a credit is left and be sent any time later, which allows more than the tracker
  // does, since it keeps one request in flight at most. A down fabric drops what has not
  // been sent.
  logic       tracker_down;
  logic       credit_in;
  logic [2:0] credits;
  logic [2:0] pending;
  logic       start;
  logic       send;

  assign start = start_choice && !tracker_down && credits != 3'd0;
  assign send = send_choice && !tracker_down && pending != 3'd0;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      tracker_down <= 1'b0;
      credit_in <= 1'b0;
      freq_valid <= 1'b0;
    end
    else begin
      tracker_down <= fabric_down;
      credit_in <= freq_credit;
      freq_valid <= send;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset || tracker_down) begin
      credits <= 3'(FREQ_QUEUE);
      pending <= '0;
    end
    else begin
      credits <= credits + 3'(credit_in) - 3'(start);
      pending <= pending + 3'(start) - 3'(send);
    end
  end

  // POINTER INVARIANTS
  logic [REQUEST_ADDR_W:0]  request_read_first;
  logic [REQUEST_ADDR_W:0]  request_write_first;
  logic [RESPONSE_ADDR_W:0] response_read_first;
  logic [RESPONSE_ADDR_W:0] response_write_first;
  logic [REQUEST_ADDR_W:0]  request_synced_ptr;
  logic [RESPONSE_ADDR_W:0] response_synced_ptr;

  for (genvar bit_index = 0; bit_index <= REQUEST_ADDR_W; bit_index++) begin : g_request_stage
    assign request_read_first[bit_index] = u_bridge.u_request_fifo.g_read_sync[bit_index].u_sync.first_stage;
    assign request_write_first[bit_index] = u_bridge.u_request_fifo.g_write_sync[bit_index].u_sync.first_stage;
  end

  for (genvar bit_index = 0; bit_index <= RESPONSE_ADDR_W; bit_index++) begin : g_response_stage
    assign response_read_first[bit_index] = u_bridge.u_response_fifo.g_read_sync[bit_index].u_sync.first_stage;
    assign response_write_first[bit_index] = u_bridge.u_response_fifo.g_write_sync[bit_index].u_sync.first_stage;
  end

  fifo_pointer_check #(
    .ADDR_W  (REQUEST_ADDR_W),
    .SUPPORT (SUPPORT)
  ) u_request_pointers (
    .write_reset       (bridge_core_reset),
    .read_reset        (bridge_fabric_reset),
    .write_cleared     (core_cleared),
    .read_cleared      (fabric_cleared),
    .write_flush       (core_flush),
    .read_flush        (fabric_flush),
    .write_ptr         (u_bridge.u_request_fifo.write_ptr),
    .write_gray        (u_bridge.u_request_fifo.write_gray),
    .read_ptr          (u_bridge.u_request_fifo.read_ptr),
    .read_gray         (u_bridge.u_request_fifo.read_gray),
    .read_gray_first   (request_read_first),
    .read_gray_synced  (u_bridge.u_request_fifo.read_gray_synced),
    .write_gray_first  (request_write_first),
    .write_gray_synced (u_bridge.u_request_fifo.write_gray_synced),
    .write_synced_ptr  (request_synced_ptr)
  );

  fifo_pointer_check #(
    .ADDR_W  (RESPONSE_ADDR_W),
    .SUPPORT (SUPPORT)
  ) u_response_pointers (
    .write_reset       (bridge_fabric_reset),
    .read_reset        (bridge_core_reset),
    .write_cleared     (fabric_cleared),
    .read_cleared      (core_cleared),
    .write_flush       (fabric_flush),
    .read_flush        (core_flush),
    .write_ptr         (u_bridge.u_response_fifo.write_ptr),
    .write_gray        (u_bridge.u_response_fifo.write_gray),
    .read_ptr          (u_bridge.u_response_fifo.read_ptr),
    .read_gray         (u_bridge.u_response_fifo.read_gray),
    .read_gray_first   (response_read_first),
    .read_gray_synced  (u_bridge.u_response_fifo.read_gray_synced),
    .write_gray_first  (response_write_first),
    .write_gray_synced (u_bridge.u_response_fifo.write_gray_synced),
    .write_synced_ptr  (response_synced_ptr)
  );

  always_comb begin
    if (SUPPORT != 0) begin
      if (!core_cleared) begin
        pointer_core_in_reset: assert (bridge_core_reset && core_reset);
      end
      if (!fabric_cleared) begin
        pointer_fabric_in_reset: assert (bridge_fabric_reset);
      end
      if (!flushed) begin
        pointer_hold_core: assert (bridge_core_reset);
        pointer_hold_fabric: assert (bridge_fabric_reset);
      end
      if (core_flush != 2'd0 || fabric_flush != 2'd0) begin
        pointer_both_cleared: assert (both_cleared);
      end
    end
  end

  // WRITER RULE
  logic [REQUEST_ADDR_W:0]  request_count;
  logic [RESPONSE_ADDR_W:0] response_count;
  logic [REQUEST_ADDR_W:0]  credits_owed;
  logic                     response_port_valid;
  int                       credits_held;

  assign request_count = u_bridge.request_count;
  assign response_count = u_bridge.response_count;
  assign credits_owed = u_bridge.credits_owed;
  assign response_port_valid = u_bridge.response_port_valid;

  always_comb begin
    contract_request: assert (!freq_valid || request_count < REQUEST_DEPTH);
    contract_response: assert (!response_port_valid || response_count < RESPONSE_DEPTH);
  end

  // The request side conserves its credits: each one is with the tracker, in a request not
  // yet taken, owed by the bridge or on its way back. The bridge owes at least the count that
  // its FIFO shows, so the tracker can send only while that count is below the depth.
  assign credits_held = int'(credits) + int'(pending) + int'(freq_valid) + int'(credits_owed)
    + int'(freq_credit) + int'(credit_in);

  always_comb begin
    if (SUPPORT != 0 && !bridge_core_reset) begin
      credit_core_order: assert (!core_reset);
      credit_owed_covers_count: assert (credits_owed >= request_count);
      if (tracker_down) begin
        credit_nothing_sent_yet: assert (!freq_valid && credits_owed == '0 && !freq_credit);
      end
      else begin
        credit_conserved: assert (credits_held == FREQ_QUEUE);
      end
    end
    else if (SUPPORT != 0 && core_cleared) begin
      credit_quiet_in_reset: assert (!freq_valid && credits_owed == '0 && !freq_credit);
      if (!core_reset && !tracker_down) begin
        credit_nothing_pending: assert (pending == '0);
      end
    end
  end

  // The response side keeps room for the word in its port register and for the one that
  // ready still lets in.
  always_comb begin
    if (SUPPORT != 0 && (!bridge_fabric_reset || fabric_cleared)) begin
      room_response: assert (int'(response_count) + int'(response_port_valid) + int'(mem_rsp_ready)
        <= RESPONSE_DEPTH);
    end
  end

  // REACH
  always_comb begin
    reach_request_last_slot: cover (freq_valid && !bridge_core_reset && request_count == REQUEST_DEPTH - 1);
    reach_response_last_slot: cover (response_port_valid && !bridge_fabric_reset && response_count == RESPONSE_DEPTH - 1);
    reach_credit_returned: cover (freq_credit && credits == '0 && !bridge_core_reset && !tracker_down);
  end

endmodule
