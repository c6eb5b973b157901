// Response egress of one channel, turning response records into one flit a cycle.
module top_rsp_egress
  import dir_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset,
  input  logic                           scan_en,

  // Sources 0 to 3 are the banks, source 4 the hub; the mask marks the
  // destinations that leave on this channel.
  input  logic [BANKS:0][3:0]            source_mask,
  input  logic [BANKS:0][3:0]            source_type,
  input  logic [BANKS:0][4*CORE_W-1:0]   source_cores,
  input  logic [BANKS:0][LINE_W-1:0]     source_line,
  input  logic [BANKS:0][DATA_W-1:0]     source_data,

  // WB answers (WB_ACK and ERR) taken in and sent, by both channels
  output logic [$clog2(RSP_QUEUE):0]     answers_taken,
  output logic [$clog2(RSP_QUEUE):0]     answers_sent,
  input  logic [$clog2(RSP_QUEUE):0]     other_taken,
  input  logic [$clog2(RSP_QUEUE):0]     other_sent,

  output logic                           emitted,
  output logic                           port_valid,
  output logic [FLIT_W-1:0]              port_flit,
  input  logic                           port_credit
);

  localparam int SOURCES  = BANKS + 1;
  localparam int PTR_W    = $clog2(RSP_QUEUE);
  localparam int RECORD_W = 4 + 4 * CORE_W + LINE_W + DATA_W;
  localparam int CREDIT_W = 8;

  // INCOMING RECORDS
  logic [SOURCES-1:0]              writes;
  logic [SOURCES-1:0][RECORD_W-1:0] source_record;
  logic [SOURCES-1:0][PTR_W-1:0]   write_index;
  logic [PTR_W:0]                  write_count;
  logic [SOURCES-1:0]              first_source;
  logic [PTR_W-1:0]                tail;
  logic [PTR_W-1:0]                head;
  logic [PTR_W:0]                  count;

  always_comb begin
    write_count = '0;
    first_source = '0;
    for (int source = 0; source < SOURCES; source++) begin
      writes[source] = source_mask[source] != '0;
      source_record[source] = {source_type[source], source_cores[source], source_line[source], source_data[source]};
      write_index[source] = tail + PTR_W'(write_count);
      first_source[source] = writes[source] && write_count == '0;
      write_count = write_count + (PTR_W+1)'(writes[source]);
    end
  end

  // WRITEBACK ANSWERS
  // A grant may leave only once every WB answer that entered the other
  // channel's queue in an earlier cycle has left it. ERR is counted
  // whatever it answers, since the record does not say.
  logic [SOURCES-1:0] answer_in;
  logic [SOURCES-1:0] grant_in;
  logic [PTR_W:0]     answer_count;
  logic               answers_open;   // none of the other channel's answers waits

  always_comb begin
    answer_count = '0;
    for (int source = 0; source < SOURCES; source++) begin
      answer_in[source] = writes[source] && (source_type[source] == RSP_WB_ACK || source_type[source] == RSP_ERR);
      grant_in[source] = source_type[source] == RSP_GNT_S || source_type[source] == RSP_GNT_X;
      answer_count = answer_count + (PTR_W+1)'(answer_in[source]);
    end
  end

  assign answers_open = other_taken == other_sent;

  // HEAD OF THE QUEUE
  // With the queue empty the first incoming record is the head, so a record
  // reaches the port register in the cycle after the hub register took it.
  logic [RECORD_W-1:0]  entry_record [RSP_QUEUE];
  logic [3:0]           entry_mask [RSP_QUEUE];
  logic                 entry_held [RSP_QUEUE];
  logic [PTR_W:0]       entry_fence [RSP_QUEUE];
  logic                 stored;
  logic [RECORD_W-1:0]  first_record;
  logic [3:0]           first_mask;
  logic                 first_grant;
  logic [RECORD_W-1:0]  head_record;
  logic [3:0]           head_mask;
  logic                 head_held;
  logic                 head_answer;
  logic [3:0]           lowest;
  logic [3:0]           mask_left;
  logic [CORE_W-1:0]    head_core;
  logic [CREDIT_W-1:0]  router_credits;
  logic                 pop;

  always_comb begin
    first_record = '0;
    first_mask = '0;
    first_grant = 1'b0;
    for (int source = 0; source < SOURCES; source++) begin
      if (first_source[source]) begin
        first_record = source_record[source];
        first_mask = source_mask[source];
        first_grant = grant_in[source];
      end
    end
  end

  assign stored = count != '0;
  assign head_record = stored ? entry_record[head] : first_record;
  assign head_mask = stored ? entry_mask[head] : first_mask;
  assign head_held = stored ? entry_held[head] && other_sent != entry_fence[head] : first_grant && !answers_open;
  assign head_answer = head_record[RECORD_W-1 -: 4] == RSP_WB_ACK || head_record[RECORD_W-1 -: 4] == RSP_ERR;
  assign lowest = head_mask & (~head_mask + 4'd1);
  assign mask_left = head_mask & ~lowest;
  assign emitted = head_mask != '0 && router_credits != '0 && !head_held;
  assign pop = emitted && mask_left == '0;

  always_comb begin
    head_core = '0;
    for (int destination = 0; destination < 4; destination++) begin
      if (lowest[destination]) begin
        head_core = head_record[DATA_W+LINE_W+CORE_W*destination +: CORE_W];
      end
    end
  end

  // QUEUE STATE
  always_ff @(posedge clk) begin
    if (reset) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      answers_taken <= '0;
      answers_sent <= '0;
    end
    else begin
      head <= head + PTR_W'(pop);
      tail <= tail + PTR_W'(write_count);
      count <= count + write_count - (PTR_W+1)'(pop);
      answers_taken <= answers_taken + answer_count;
      answers_sent <= answers_sent + (PTR_W+1)'(pop && head_answer);
    end
  end

  // ENTRIES
  for (genvar entry = 0; entry < RSP_QUEUE; entry++) begin : g_entry
    logic [SOURCES-1:0]  select;
    logic [RECORD_W-1:0] record_in;
    logic [3:0]          mask_in;
    logic                grant;
    logic                entry_clk;

    always_comb begin
      record_in = '0;
      mask_in = '0;
      grant = 1'b0;
      for (int source = 0; source < SOURCES; source++) begin
        select[source] = writes[source] && write_index[source] == PTR_W'(entry);
        if (select[source]) begin
          record_in = source_record[source];
          mask_in = (first_source[source] && !stored && emitted) ? mask_left : source_mask[source];
          grant = grant_in[source];
        end
      end
    end

    clock_gate u_gate (
      .clk       (clk),
      .enable    (select != '0),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    logic [RECORD_W-1:0] held;
    logic [PTR_W:0]      fence;   // the other channel's answers taken before this record

    always_ff @(posedge entry_clk) begin
      held <= record_in;
      fence <= other_taken;
    end

    assign entry_record[entry] = held;
    assign entry_fence[entry] = fence;

    // The flag drops when the other channel's sent count reaches the fence.
    // That count moves by one a cycle at most and never passes its taken
    // count, so equality is enough however long the record waits.
    always_ff @(posedge clk) begin
      if (reset) begin
        entry_held[entry] <= 1'b0;
      end
      else if (select != '0) begin
        entry_held[entry] <= grant && !answers_open;
      end
      else if (other_sent == fence) begin
        entry_held[entry] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        entry_mask[entry] <= '0;
      end
      else if (select != '0) begin
        entry_mask[entry] <= mask_in;
      end
      else if (stored && emitted && head == PTR_W'(entry)) begin
        entry_mask[entry] <= mask_left;
      end
    end
  end

  // ROUTER CREDITS
  logic credit_in;

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_in <= 1'b0;
      router_credits <= '0;
      port_valid <= 1'b0;
    end
    else begin
      credit_in <= port_credit;
      router_credits <= router_credits + CREDIT_W'(credit_in) - CREDIT_W'(emitted);
      port_valid <= emitted;
    end
  end

  // PORT REGISTER
  logic                        port_clk;
  logic [3:0]                  port_type;
  logic [CORE_W-1:0]           port_core;
  logic [LINE_W+DATA_W-1:0]    port_payload;

  // Reset, so that the flit pins are known while port_valid is low.
  clock_gate u_port_gate (
    .clk       (clk),
    .enable    (emitted || reset),
    .scan_en   (scan_en),
    .gated_clk (port_clk)
  );

  always_ff @(posedge port_clk) begin
    if (reset) begin
      port_type <= '0;
      port_core <= '0;
      port_payload <= '0;
    end
    else begin
      port_type <= head_record[RECORD_W-1 -: 4];
      port_core <= head_core;
      port_payload <= head_record[LINE_W+DATA_W-1:0];
    end
  end

  assign port_flit = {port_type, port_core, port_payload, RS_DATA_LSB'(0)};

endmodule
