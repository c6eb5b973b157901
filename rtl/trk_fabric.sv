// Fabric requests to the bridge and the responses that come back.
module trk_fabric (
  input  logic         clk,
  input  logic         reset,
  input  logic         epoch,

  // BRIDGE PINS
  output logic         freq_valid,
  output logic [95:0]  freq_data,
  input  logic         freq_credit,
  input  logic         frsp_valid,
  input  logic [95:0]  frsp_data,
  input  logic         fabric_down,

  // REQUEST SELECTION
  input  logic [63:0]  want_write,
  input  logic [63:0]  want_read,
  output logic         start,
  output logic [5:0]   start_entry,
  output logic         start_write,

  // PAYLOAD READ
  output logic         read_request,
  output logic [5:0]   read_entry,
  output logic         read_need_b,
  input  logic         read_grant,
  input  logic [41:0]  read_a,
  input  logic [31:0]  read_b,

  // RESPONSES TO THE ENTRY LOGIC
  output logic         down,
  output logic         response,
  output logic [5:0]   response_entry,
  output logic         response_write,
  output logic         response_error,
  output logic [31:0]  response_version,
  output logic         old_epoch_drop
);

  localparam logic [1:0] FABRIC_IDLE = 2'd0;
  localparam logic [1:0] FABRIC_READ = 2'd1;
  localparam logic [1:0] FABRIC_DATA = 2'd2;

  logic        credit_in;
  logic [2:0]  credits;
  logic        response_in;
  logic [95:0] response_data;

  logic [1:0]  fabric_state;
  logic [63:0] candidates;
  logic [63:0] pick;
  logic [5:0]  picked_entry;
  logic        picked_write;
  logic [5:0]  current_entry;
  logic        current_write;

  // PORT REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      down <= 1'b0;
      credit_in <= 1'b0;
      response_in <= 1'b0;
    end else begin
      down <= fabric_down;
      credit_in <= freq_credit;
      response_in <= frsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    response_data <= frsp_data;
  end

  // REQUEST PICK
  assign candidates = want_write | want_read;
  assign start = fabric_state == FABRIC_IDLE && !down && credits != 3'd0 && candidates != '0;

  trk_round_robin #(.WIDTH(64)) u_pick (
    .clk     (clk),
    .reset   (reset),
    .request (candidates),
    .advance (start),
    .grant   (pick)
  );

  always_comb begin
    picked_entry = '0;
    for (int entry = 0; entry < 64; entry++) begin
      picked_entry = picked_entry | ({6{pick[entry]}} & 6'(entry));
    end
  end

  assign picked_write = (pick & want_write) != '0;
  assign start_entry = picked_entry;
  assign start_write = picked_write;

  always_ff @(posedge clk) begin
    if (reset) begin
      fabric_state <= FABRIC_IDLE;
      current_entry <= '0;
      current_write <= 1'b0;
    end else begin
      case (fabric_state)
        FABRIC_IDLE: begin
          if (start) begin
            current_entry <= picked_entry;
            current_write <= picked_write;
            fabric_state <= FABRIC_READ;
          end
        end
        FABRIC_READ: begin
          if (down) begin
            fabric_state <= FABRIC_IDLE;
          end else if (read_grant) begin
            fabric_state <= FABRIC_DATA;
          end
        end
        default: begin
          fabric_state <= FABRIC_IDLE;
        end
      endcase
    end
  end

  assign read_request = fabric_state == FABRIC_READ && !down;
  assign read_entry = current_entry;
  assign read_need_b = current_write;

  // CREDITS
  // The bridge FIFO is empty while it is held in reset, so every credit comes back then.
  always_ff @(posedge clk) begin
    if (reset || down) begin
      credits <= 3'(dir_pkg::FREQ_QUEUE);
    end else begin
      credits <= credits + {2'b0, credit_in} - {2'b0, start};
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      freq_valid <= 1'b0;
      freq_data <= '0;
    end else begin
      freq_valid <= fabric_state == FABRIC_DATA && !down;
      if (fabric_state == FABRIC_DATA) begin
        freq_data <= '0;
        freq_data[dir_pkg::MQ_OP_LSB +: 2] <= current_write ? dir_pkg::MEM_WRITE : dir_pkg::MEM_READ;
        freq_data[dir_pkg::MQ_EPOCH_BIT] <= epoch;
        freq_data[dir_pkg::MQ_TXN_LSB +: 6] <= current_entry;
        freq_data[dir_pkg::MQ_LINE_LSB +: 42] <= read_a[41:0];
        freq_data[dir_pkg::MQ_DATA_LSB +: 32] <= current_write ? read_b[31:0] : 32'd0;
      end
    end
  end

  // RESPONSES
  assign response = response_in && !down && response_data[dir_pkg::MQ_EPOCH_BIT] == epoch;
  assign old_epoch_drop = response_in && response_data[dir_pkg::MQ_EPOCH_BIT] != epoch;
  assign response_entry = response_data[dir_pkg::MQ_TXN_LSB +: 6];
  assign response_write = response_data[dir_pkg::MQ_OP_LSB +: 2] == dir_pkg::MEM_WRITE;
  assign response_error = response_data[dir_pkg::MQ_ERROR_BIT];
  assign response_version = response_data[dir_pkg::MQ_DATA_LSB +: 32];

endmodule
