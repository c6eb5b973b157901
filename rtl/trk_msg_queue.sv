// Message queue of one bank; the set halves go straight on to the set store.
module trk_msg_queue (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // BANK MESSAGE PINS
  input  logic         msg_valid,
  input  logic         msg_beat,
  input  logic [3:0]   msg_kind,
  input  logic [5:0]   msg_txn,         // bits [5:4] are the bank itself
  input  logic         msg_has_txn,
  input  logic [2:0]   msg_op,
  input  logic [7:0]   msg_core,
  input  logic [41:0]  msg_line,
  input  logic [31:0]  msg_data,
  input  logic [26:0]  msg_victim_tag,
  input  logic         msg_recall,
  input  logic [3:0]   msg_granted,
  input  logic [127:0] msg_set,
  output logic         msg_credit,

  // SET STORE WRITE
  output logic [127:0] set_data,
  output logic         set_write_low,
  output logic         set_write_high,
  output logic [3:0]   set_entry,

  // QUEUE HEAD
  output logic         head_valid,
  output logic [3:0]   head_kind,
  output logic [3:0]   head_local,      // entry within the bank
  output logic         head_has_txn,
  output logic [2:0]   head_op,
  output logic [7:0]   head_core,
  output logic [41:0]  head_line,
  output logic [31:0]  head_data,
  output logic [26:0]  head_victim_tag,
  output logic         head_recall,
  output logic [3:0]   head_granted,
  output logic [8:0]   head_count,     // cores listed in the set
  output logic [15:0]  head_segments,  // segments with a listed core
  input  logic         pop
);

  localparam int HEADER_W = 126;
  localparam int PLACE_W = HEADER_W + 9 + 16;

  logic                in_valid;
  logic                in_beat;
  logic [HEADER_W-1:0] in_header;
  logic [127:0]        in_set;

  logic                header_clk;
  logic [HEADER_W-1:0] header;
  logic                header_has_set;
  logic [3:0]          header_entry;
  logic [7:0][4:0]     low_counts;
  logic [7:0][4:0]     high_counts;
  logic [7:0][4:0]     beat_counts;
  logic [7:0]          low_segments;
  logic [7:0]          high_segments;
  logic [7:0]          beat_segments;
  logic                assemble;
  logic [7:0][5:0]     pair_sums;
  logic [3:0][6:0]     quad_sums;
  logic [1:0][7:0]     half_sums;
  logic [8:0]          total;

  logic [3:0][PLACE_W-1:0] place;
  logic [1:0]          write_pointer;
  logic [1:0]          read_pointer;
  logic [2:0]          occupancy;

  // 16-bit population count as an adder tree
  function automatic logic [4:0] count_ones(input logic [15:0] bits);
    logic [7:0][1:0] pairs;
    logic [3:0][2:0] quads;
    logic [1:0][3:0] octets;
    for (int i = 0; i < 8; i++) begin
      pairs[i] = {1'b0, bits[2*i]} + {1'b0, bits[2*i+1]};
    end
    for (int i = 0; i < 4; i++) begin
      quads[i] = {1'b0, pairs[2*i]} + {1'b0, pairs[2*i+1]};
    end
    for (int i = 0; i < 2; i++) begin
      octets[i] = {1'b0, quads[2*i]} + {1'b0, quads[2*i+1]};
    end
    return {1'b0, octets[0]} + {1'b0, octets[1]};
  endfunction

  // PORT REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= msg_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_beat <= msg_beat;
    in_header <= {msg_kind, msg_txn[3:0], msg_has_txn, msg_op, msg_core, msg_line, msg_data, msg_victim_tag, msg_recall, msg_granted};
    in_set <= msg_set;
  end

  // BEAT 0 HEADER
  clock_gate u_header_gate (
    .clk       (clk),
    .enable    (in_valid && !in_beat),
    .scan_en   (scan_en),
    .gated_clk (header_clk)
  );

  always_ff @(posedge header_clk) begin
    header <= in_header;
  end

  // SET WRITE TARGET
  logic [3:0] in_kind;
  logic [3:0] in_local;
  logic       in_has_set;

  assign in_kind = in_header[125:122];
  assign in_local = in_header[121:118];
  assign in_has_set = in_kind == dir_pkg::MSG_INVAL || in_kind == dir_pkg::MSG_EVICT;
  assign header_has_set = header[125:122] == dir_pkg::MSG_INVAL || header[125:122] == dir_pkg::MSG_EVICT;
  assign header_entry = (header[125:122] == dir_pkg::MSG_EVICT) ? 4'd15 : header[121:118];

  assign set_data = in_set;
  assign set_write_low = in_valid && !in_beat && in_has_set;
  assign set_write_high = in_valid && in_beat && header_has_set;
  assign set_entry = in_beat ? header_entry : ((in_kind == dir_pkg::MSG_EVICT) ? 4'd15 : in_local);

  // SEGMENT COUNTS
  always_comb begin
    for (int segment = 0; segment < 8; segment++) begin
      beat_counts[segment] = count_ones(in_set[16*segment +: 16]);
      beat_segments[segment] = in_set[16*segment +: 16] != 16'h0000;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && !in_beat) begin
      low_counts <= beat_counts;
      low_segments <= beat_segments;
    end
    if (in_valid && in_beat) begin
      high_counts <= beat_counts;
      high_segments <= beat_segments;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      assemble <= 1'b0;
    end else begin
      assemble <= in_valid && in_beat;
    end
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      pair_sums[i] = {1'b0, low_counts[i]} + {1'b0, high_counts[i]};
    end
    for (int i = 0; i < 4; i++) begin
      quad_sums[i] = {1'b0, pair_sums[2*i]} + {1'b0, pair_sums[2*i+1]};
    end
    for (int i = 0; i < 2; i++) begin
      half_sums[i] = {1'b0, quad_sums[2*i]} + {1'b0, quad_sums[2*i+1]};
    end
    total = {1'b0, half_sums[0]} + {1'b0, half_sums[1]};
  end

  // QUEUE PLACES
  for (genvar index = 0; index < 4; index++) begin : g_place
    logic               place_clk;
    logic [PLACE_W-1:0] contents;

    clock_gate u_place_gate (
      .clk       (clk),
      .enable    (assemble && write_pointer == 2'(index)),
      .scan_en   (scan_en),
      .gated_clk (place_clk)
    );

    always_ff @(posedge place_clk) begin
      contents <= {header, total, high_segments, low_segments};
    end

    assign place[index] = contents;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      occupancy <= '0;
      msg_credit <= 1'b0;
    end else begin
      if (assemble) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      occupancy <= occupancy + {2'b0, assemble} - {2'b0, pop};
      msg_credit <= pop;
    end
  end

  // HEAD
  assign head_valid = occupancy != 3'd0;
  assign {head_kind, head_local, head_has_txn, head_op, head_core, head_line, head_data, head_victim_tag, head_recall, head_granted, head_count, head_segments} = place[read_pointer];

endmodule
