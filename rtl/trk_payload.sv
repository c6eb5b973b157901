// Transaction payload in two register files, with one shared read port.
module trk_payload (
  input  logic        clk,

  // WRITE PORTS
  input  logic        write_a,
  input  logic [5:0]  write_a_entry,
  input  logic [63:0] write_a_data,
  input  logic        write_b,
  input  logic [5:0]  write_b_entry,
  input  logic [63:0] write_b_data,

  // READ CLIENTS (0 invalidations, 1 fabric, 2 crossbar requests)
  input  logic [2:0]       read_request,
  input  logic [2:0]       read_need_b,
  input  logic [2:0][5:0]  read_entry,
  output logic [2:0]       read_grant,
  output logic [63:0]      read_a,
  output logic [63:0]      read_b
);

  logic [5:0] read_address;

  // FIXED PRIORITY
  always_comb begin
    read_grant = 3'b000;
    if (read_request[0]) begin
      read_grant = 3'b001;
    end else if (read_request[1]) begin
      read_grant = 3'b010;
    end else if (read_request[2]) begin
      read_grant = 3'b100;
    end
  end

  always_comb begin
    read_address = '0;
    for (int client = 0; client < 3; client++) begin
      read_address = read_address | ({6{read_grant[client]}} & read_entry[client]);
    end
  end

  // REQUEST WORD: line, core and op
  sram_64x64_2p u_request_word (
    .clk           (clk),
    .read_enable   (read_grant != 3'b000),
    .read_address  (read_address),
    .read_data     (read_a),
    .write_enable  (write_a),
    .write_address (write_a_entry),
    .write_data    (write_a_data)
  );

  // DATA WORD: version and victim tag or writer
  sram_64x64_2p u_data_word (
    .clk           (clk),
    .read_enable   ((read_grant & read_need_b) != 3'b000),
    .read_address  (read_address),
    .read_data     (read_b),
    .write_enable  (write_b),
    .write_address (write_b_entry),
    .write_data    (write_b_data)
  );

endmodule
