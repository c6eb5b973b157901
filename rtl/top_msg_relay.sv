// One bank's message relay to the tracker, holding a message while the tracker's queue is full.
module top_msg_relay
  import dir_pkg::*;
#(
  parameter int HEADER_W = 128
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,

  // BANK SIDE
  input  logic                bank_valid,
  input  logic                bank_beat,
  input  logic [HEADER_W-1:0] bank_header,
  input  logic [127:0]        bank_set,

  // TRACKER SIDE
  output logic                tracker_valid,
  output logic                tracker_beat,
  output logic [HEADER_W-1:0] tracker_header,
  output logic [127:0]        tracker_set,
  input  logic                tracker_credit
);

  localparam int CREDIT_W = $clog2(MSG_QUEUE + 1);

  // The lane counts MSG_QUEUE + 1 places for this bank, so a message finds
  // the holding place empty whenever the tracker's queue is full.
  logic [CREDIT_W-1:0] credits;
  logic                held;           // a message waits in the holding place
  logic                send_high;      // beat 1 of the held message goes out
  logic                direct_high;    // beat 1 of a passed-through message goes out
  logic                capture_high;
  logic                bank_first;
  logic                send_low;
  logic                direct_low;
  logic                capture;

  assign bank_first = bank_valid && !bank_beat;
  assign send_low = held && !send_high && credits != '0;
  assign direct_low = bank_first && !held && !send_high && credits != '0;
  assign capture = bank_first && !direct_low;

  // CONTROL
  always_ff @(posedge clk) begin
    if (reset) begin
      credits <= CREDIT_W'(MSG_QUEUE);
      held <= 1'b0;
      send_high <= 1'b0;
      direct_high <= 1'b0;
      capture_high <= 1'b0;
    end
    else begin
      credits <= credits + CREDIT_W'(tracker_credit) - CREDIT_W'(send_low || direct_low);
      held <= capture || (held && !send_low);
      send_high <= send_low;
      direct_high <= direct_low;
      capture_high <= capture;
    end
  end

  // HOLDING PLACE
  // A new message may be written in the cycle that the held one leaves,
  // because each beat's register is read one cycle before it is rewritten.
  logic                low_clk;
  logic                high_clk;
  logic [HEADER_W-1:0] held_header;
  logic [127:0]        held_low;
  logic [127:0]        held_high;

  clock_gate u_low_gate (
    .clk       (clk),
    .enable    (capture),
    .scan_en   (scan_en),
    .gated_clk (low_clk)
  );

  clock_gate u_high_gate (
    .clk       (clk),
    .enable    (capture_high),
    .scan_en   (scan_en),
    .gated_clk (high_clk)
  );

  always_ff @(posedge low_clk) begin
    held_header <= bank_header;
    held_low <= bank_set;
  end

  always_ff @(posedge high_clk) begin
    held_high <= bank_set;
  end

  // TRACKER PINS
  assign tracker_valid = send_low || send_high || direct_low || direct_high;
  assign tracker_beat = send_high || direct_high;
  assign tracker_header = send_low ? held_header : bank_header;

  always_comb begin
    if (send_low) begin
      tracker_set = held_low;
    end
    else if (send_high) begin
      tracker_set = held_high;
    end
    else begin
      tracker_set = bank_set;
    end
  end

endmodule
