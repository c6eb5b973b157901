// Expected-ack counters of the 64 transactions, four ack channels a cycle.
module trk_ack (
  input  logic             clk,
  input  logic             reset,
  input  logic             epoch,

  // ACK CHANNELS
  input  logic [3:0]       ack_valid,
  input  logic [63:0]      ack_flit,

  // COUNTER LOAD AND STATE
  input  logic [63:0]      waiting,        // entries that accept acks
  input  logic             load,
  input  logic [5:0]       load_entry,
  input  logic [8:0]       load_count,
  output logic [63:0]      zero,
  output logic [63:0]      flagged,        // a counted core has a writeback in flight

  // DROPS
  output logic [2:0]       old_epoch_drops,
  output logic [2:0]       bad_drops
);

  logic [3:0]        in_valid;
  logic [3:0][15:0]  in_flit;
  logic [3:0]        current;

  logic [63:0][3:0]  hit;
  logic [3:0][4:0]   hit_count;
  logic [3:0]        hit_flag;
  logic [3:0]        hit_valid;
  logic [3:0][5:0]   hit_entry;

  logic [63:0][8:0]  counter;
  logic [63:0][9:0]  remaining;
  logic [63:0]       any_hit;
  logic [63:0]       refused;
  logic [63:0]       flag_seen;
  logic [63:0]       refused_before;
  logic [3:0]        drop_valid;
  logic [3:0][5:0]   drop_entry;
  logic [3:0]        channel_refused;

  // PORT REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid <= '0;
    end else begin
      in_valid <= ack_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_flit <= ack_flit;
  end

  // EPOCH FILTER AND ENTRY MATCH
  always_comb begin
    for (int channel = 0; channel < 4; channel++) begin
      current[channel] = in_valid[channel] && in_flit[channel][dir_pkg::AK_EPOCH_BIT] == epoch;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      hit <= '0;
      old_epoch_drops <= '0;
    end else begin
      for (int entry = 0; entry < 64; entry++) begin
        for (int channel = 0; channel < 4; channel++) begin
          hit[entry][channel] <= current[channel] && in_flit[channel][dir_pkg::AK_TXN_LSB +: 6] == 6'(entry);
        end
      end
      old_epoch_drops <= 3'(in_valid[0] && !current[0]) + 3'(in_valid[1] && !current[1]) + 3'(in_valid[2] && !current[2]) + 3'(in_valid[3] && !current[3]);
    end
  end

  always_ff @(posedge clk) begin
    for (int channel = 0; channel < 4; channel++) begin
      hit_count[channel] <= in_flit[channel][dir_pkg::AK_COUNT_LSB +: 5];
      hit_flag[channel] <= in_flit[channel][dir_pkg::AK_WB_BIT];
      hit_entry[channel] <= in_flit[channel][dir_pkg::AK_TXN_LSB +: 6];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      hit_valid <= '0;
    end else begin
      hit_valid <= current;
    end
  end

  // DECREMENT AND ZERO DETECT
  // All four channels are taken in one subtraction, so a cycle whose acks for one
  // entry add up to more than its count is refused as a whole.
  always_comb begin
    for (int entry = 0; entry < 64; entry++) begin
      remaining[entry] = {1'b0, counter[entry]}
                       - {5'b0, hit[entry][0] ? hit_count[0] : 5'd0}
                       - {5'b0, hit[entry][1] ? hit_count[1] : 5'd0}
                       - {5'b0, hit[entry][2] ? hit_count[2] : 5'd0}
                       - {5'b0, hit[entry][3] ? hit_count[3] : 5'd0};
      any_hit[entry] = hit[entry] != 4'b0000;
      refused[entry] = any_hit[entry] && (!waiting[entry] || remaining[entry][9]);
      flag_seen[entry] = (hit[entry] & hit_flag) != 4'b0000;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      counter <= '0;
      zero <= '1;
      flagged <= '0;
    end else begin
      for (int entry = 0; entry < 64; entry++) begin
        if (load && load_entry == 6'(entry)) begin
          counter[entry] <= load_count;
          zero[entry] <= load_count == 9'd0;
          flagged[entry] <= 1'b0;
        end else if (any_hit[entry] && !refused[entry]) begin
          counter[entry] <= remaining[entry][8:0];
          zero[entry] <= remaining[entry][8:0] == 9'd0;
          flagged[entry] <= flagged[entry] || flag_seen[entry];
        end
      end
    end
  end

  // REFUSED ACK COUNT
  // The count looks up each channel's entry a cycle later, to keep the reduction
  // over all entries off the decrement path.
  always_ff @(posedge clk) begin
    if (reset) begin
      refused_before <= '0;
      drop_valid <= '0;
      bad_drops <= '0;
    end else begin
      refused_before <= refused;
      drop_valid <= hit_valid;
      bad_drops <= 3'(channel_refused[0]) + 3'(channel_refused[1]) + 3'(channel_refused[2]) + 3'(channel_refused[3]);
    end
  end

  always_ff @(posedge clk) begin
    drop_entry <= hit_entry;
  end

  always_comb begin
    for (int channel = 0; channel < 4; channel++) begin
      channel_refused[channel] = drop_valid[channel] && refused_before[drop_entry[channel]];
    end
  end

endmodule
