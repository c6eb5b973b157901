// Invalidation sender: one flit a cycle for each segment of a set that lists a core.
module trk_inv (
  input  logic         clk,
  input  logic         reset,
  input  logic         epoch,

  // EGRESS PINS
  output logic         inv_valid,
  output logic [95:0]  inv_flit,
  input  logic         inv_credit,

  // SEGMENT LOAD FROM THE ENTRY LOGIC
  input  logic         load,
  input  logic [5:0]   load_entry,
  input  logic [15:0]  load_segments,
  input  logic [1:0]   load_type,
  input  logic [63:0]  open,           // entries allowed to send
  output logic [63:0]  busy,           // flits still to send

  // PAYLOAD READ
  output logic         read_request,
  output logic [5:0]   read_entry,
  input  logic         read_grant,
  input  logic [41:0]  read_a,

  // SET STORE READ
  output logic [63:0]  set_entry,
  output logic [15:0]  set_segment,
  input  logic [15:0]  set_mask
);

  localparam logic [1:0] SEND_IDLE = 2'd0;
  localparam logic [1:0] SEND_READ = 2'd1;
  localparam logic [1:0] SEND_LINE = 2'd2;
  localparam logic [1:0] SEND_FLITS = 2'd3;

  logic [63:0][15:0] pending;
  logic [63:0][1:0]  entry_type;
  logic [63:0]       eligible;
  logic [63:0]       pick;
  logic              start;

  logic [1:0]        send_state;
  logic [63:0]       current_onehot;
  logic [5:0]        current_entry;
  logic [15:0]       current_pending;
  logic [1:0]        current_type;
  logic [41:0]       current_line;
  logic [15:0]       picked_pending;
  logic [1:0]        picked_type;
  logic [5:0]        picked_entry;
  logic [15:0]       next_segment;
  logic              send;

  logic              stage_valid;
  logic [15:0]       stage_segment;
  logic [3:0]        stage_index;
  logic              credit_in;
  logic [2:0]        credits;

  // ELIGIBLE ENTRIES
  always_comb begin
    for (int entry = 0; entry < 64; entry++) begin
      eligible[entry] = open[entry] && pending[entry] != 16'h0000;
    end
  end

  assign start = send_state == SEND_IDLE && !stage_valid && eligible != '0;

  trk_round_robin #(.WIDTH(64)) u_pick (
    .clk     (clk),
    .reset   (reset),
    .request (eligible),
    .advance (start),
    .grant   (pick)
  );

  always_comb begin
    picked_pending = '0;
    picked_type = '0;
    picked_entry = '0;
    for (int entry = 0; entry < 64; entry++) begin
      picked_pending = picked_pending | ({16{pick[entry]}} & pending[entry]);
      picked_type = picked_type | ({2{pick[entry]}} & entry_type[entry]);
      picked_entry = picked_entry | ({6{pick[entry]}} & 6'(entry));
    end
  end

  // SEGMENTS STILL TO SEND
  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= '0;
    end else begin
      for (int entry = 0; entry < 64; entry++) begin
        if (load && load_entry == 6'(entry)) begin
          pending[entry] <= load_segments;
        end else if (start && pick[entry]) begin
          pending[entry] <= '0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      entry_type[load_entry] <= load_type;
    end
  end

  // SEND SEQUENCE
  assign next_segment = current_pending & (~current_pending + 16'd1);
  assign send = send_state == SEND_FLITS && credits != 3'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      send_state <= SEND_IDLE;
      current_onehot <= '0;
      current_entry <= '0;
      current_pending <= '0;
      current_type <= '0;
      current_line <= '0;
    end else begin
      case (send_state)
        SEND_IDLE: begin
          if (start) begin
            current_onehot <= pick;
            current_entry <= picked_entry;
            current_pending <= picked_pending;
            current_type <= picked_type;
            current_line <= '0;
            send_state <= (picked_type == dir_pkg::INV_FLUSH) ? SEND_FLITS : SEND_READ;
          end
        end
        SEND_READ: begin
          if (read_grant) begin
            send_state <= SEND_LINE;
          end
        end
        SEND_LINE: begin
          current_line <= read_a[41:0];
          send_state <= SEND_FLITS;
        end
        default: begin
          if (send) begin
            current_pending <= current_pending & ~next_segment;
            if ((current_pending & ~next_segment) == 16'h0000) begin
              send_state <= SEND_IDLE;
            end
          end
        end
      endcase
    end
  end

  assign read_request = send_state == SEND_READ;
  assign read_entry = current_entry;

  always_comb begin
    for (int entry = 0; entry < 64; entry++) begin
      busy[entry] = pending[entry] != 16'h0000 || (current_onehot[entry] && (send_state != SEND_IDLE || stage_valid));
    end
  end

  // SEGMENT STAGE
  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
      stage_segment <= '0;
      stage_index <= '0;
    end else begin
      stage_valid <= send;
      if (send) begin
        stage_segment <= next_segment;
        for (int segment = 0; segment < 16; segment++) begin
          if (next_segment[segment]) begin
            stage_index <= 4'(segment);
          end
        end
      end
    end
  end

  assign set_entry = current_onehot;
  assign set_segment = stage_segment;

  // CREDITS
  always_ff @(posedge clk) begin
    if (reset) begin
      credit_in <= 1'b0;
      credits <= 3'(dir_pkg::INV_QUEUE);
    end else begin
      credit_in <= inv_credit;
      credits <= credits + {2'b0, credit_in} - {2'b0, send};
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      inv_valid <= 1'b0;
      inv_flit <= '0;
    end else begin
      inv_valid <= stage_valid;
      if (stage_valid) begin
        inv_flit <= '0;
        inv_flit[dir_pkg::IV_TYPE_LSB +: 2] <= current_type;
        inv_flit[dir_pkg::IV_SEG_LSB +: 4] <= stage_index;
        inv_flit[dir_pkg::IV_MASK_LSB +: 16] <= (current_type == dir_pkg::INV_FLUSH) ? 16'hFFFF : set_mask;
        inv_flit[dir_pkg::IV_LINE_LSB +: 42] <= current_line;
        inv_flit[dir_pkg::IV_EPOCH_BIT] <= epoch;
        inv_flit[dir_pkg::IV_TXN_LSB +: 6] <= current_entry;
      end
    end
  end

endmodule
