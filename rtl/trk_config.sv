// Tracker status registers and the queue of the tracker's own responses.
module trk_config (
  input  logic         clk,
  input  logic         reset,

  // CONFIGURATION PINS
  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [3:0]   cfg_reg,
  input  logic [31:0]  cfg_data,  // only bit 0 is stored
  input  logic [7:0]   cfg_core,

  // STATUS SOURCES
  input  logic         flush_active,
  input  logic         epoch,
  input  logic         fabric_error,
  input  logic [2:0]   old_epoch_ack_drops,
  input  logic [2:0]   bad_ack_drops,
  input  logic         old_epoch_response_drop,

  // RETRY FROM THE ENTRY LOGIC
  input  logic         retry_push,
  input  logic [7:0]   retry_core,
  input  logic [41:0]  retry_line,
  output logic         retry_space,

  // QUEUE HEAD
  output logic         own_valid,
  output logic [2:0]   own_type,
  output logic [7:0]   own_core,
  output logic [41:0]  own_line,
  output logic [31:0]  own_data,
  input  logic         own_pop
);

  localparam int OWN_PLACES = 4;

  logic        access;
  logic        access_write;
  logic [3:0]  access_reg;
  logic        access_clear;    // bit 0 of the written value
  logic [7:0]  access_core;

  logic        fabric_error_seen;
  logic [7:0]  old_epoch_acks;
  logic [7:0]  bad_acks;
  logic [7:0]  old_epoch_responses;
  logic        clear_status;
  logic        clear_counts;
  logic [31:0] status_value;
  logic [31:0] counts_value;
  logic [31:0] reply_value;

  logic [OWN_PLACES-1:0][39:0] own_place;
  logic [1:0]  own_write_pointer;
  logic [1:0]  own_read_pointer;
  logic [2:0]  own_count;
  logic [39:0] own_head;
  logic        answer_valid;
  logic        retry_valid;
  logic [7:0]  retry_held_core;
  logic [41:0] retry_held_line;

  // 8-bit counter that stops at 255
  function automatic logic [7:0] saturate(input logic [7:0] value, input logic [2:0] increment);
    logic [8:0] sum;
    sum = {1'b0, value} + {6'b0, increment};
    return sum[8] ? 8'hFF : sum[7:0];
  endfunction

  // PORT REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      access <= 1'b0;
    end else begin
      access <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    access_write <= cfg_write;
    access_reg <= cfg_reg;
    access_clear <= cfg_data[0];
    access_core <= cfg_core;
  end

  // REGISTERS
  assign clear_status = access && access_write && access_reg == dir_pkg::REG_TRK_STATUS && access_clear;
  assign clear_counts = access && access_write && access_reg == dir_pkg::REG_TRK_COUNTS;

  always_ff @(posedge clk) begin
    if (reset) begin
      fabric_error_seen <= 1'b0;
      old_epoch_acks <= '0;
      bad_acks <= '0;
      old_epoch_responses <= '0;
    end else begin
      if (clear_status) begin
        fabric_error_seen <= 1'b0;
      end else if (fabric_error) begin
        fabric_error_seen <= 1'b1;
      end
      if (clear_counts) begin
        old_epoch_acks <= '0;
        bad_acks <= '0;
        old_epoch_responses <= '0;
      end else begin
        old_epoch_acks <= saturate(old_epoch_acks, old_epoch_ack_drops);
        bad_acks <= saturate(bad_acks, bad_ack_drops);
        old_epoch_responses <= saturate(old_epoch_responses, {2'b0, old_epoch_response_drop});
      end
    end
  end

  // Bit 1 of the status register is kept free and reads zero.
  assign status_value = {28'b0, epoch, flush_active, 1'b0, fabric_error_seen && !clear_status};
  assign counts_value = clear_counts ? 32'd0 : {8'b0, old_epoch_responses, bad_acks, old_epoch_acks};

  always_comb begin
    case (access_reg)
      dir_pkg::REG_TRK_STATUS: reply_value = status_value;
      dir_pkg::REG_TRK_COUNTS: reply_value = counts_value;
      default: reply_value = 32'd0;
    endcase
  end

  // CONFIGURATION ANSWERS
  // The top keeps at most four tracker configuration accesses unanswered, so an
  // answer always finds a place here.
  always_ff @(posedge clk) begin
    if (access) begin
      own_place[own_write_pointer] <= {access_core, reply_value};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      own_write_pointer <= '0;
      own_read_pointer <= '0;
      own_count <= '0;
    end else begin
      if (access) begin
        own_write_pointer <= own_write_pointer + 2'd1;
      end
      if (own_pop && answer_valid) begin
        own_read_pointer <= own_read_pointer + 2'd1;
      end
      own_count <= own_count + {2'b0, access} - {2'b0, own_pop && answer_valid};
    end
  end

  // RETRY FOR A WRITEBACK WITH NO ENTRY
  always_ff @(posedge clk) begin
    if (retry_push) begin
      retry_held_core <= retry_core;
      retry_held_line <= retry_line;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      retry_valid <= 1'b0;
    end else if (retry_push) begin
      retry_valid <= 1'b1;
    end else if (own_pop && !answer_valid) begin
      retry_valid <= 1'b0;
    end
  end

  assign retry_space = !retry_valid;

  // HEAD
  assign answer_valid = own_count != 3'd0;
  assign own_head = own_place[own_read_pointer];
  assign own_valid = answer_valid || retry_valid;
  assign own_type = answer_valid ? dir_pkg::RSP_CFG_ACK[2:0] : dir_pkg::RSP_RETRY[2:0];
  assign own_core = answer_valid ? own_head[39:32] : retry_held_core;
  assign own_line = answer_valid ? 42'd0 : retry_held_line;
  assign own_data = answer_valid ? own_head[31:0] : 32'd0;

endmodule
