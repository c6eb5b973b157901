// Invalidation sets of the 64 transactions, two clock-gated halves an entry.
module trk_set_store (
  input  logic               clk,
  input  logic               scan_en,

  // WRITE FROM THE BANK QUEUES
  input  logic [3:0][127:0]  set_data,
  input  logic [3:0]         write_low,
  input  logic [3:0]         write_high,
  input  logic [3:0][3:0]    write_entry,

  // SEGMENT READ
  input  logic [63:0]        read_entry,     // one-hot
  input  logic [15:0]        read_segment,   // one-hot
  output logic [15:0]        read_mask
);

  logic [63:0][15:0]  entry_word;

  // STORAGE
  for (genvar entry = 0; entry < 64; entry++) begin : g_entry
    localparam int BANK = entry / 16;
    localparam logic [3:0] LOCAL = 4'(entry % 16);

    logic         low_enable;
    logic         high_enable;
    logic         low_clk;
    logic         high_clk;
    logic [127:0] set_low;    // cores 0 to 127
    logic [127:0] set_high;   // cores 128 to 255
    logic [15:0]  word;

    assign low_enable = write_low[BANK] && write_entry[BANK] == LOCAL;
    assign high_enable = write_high[BANK] && write_entry[BANK] == LOCAL;

    clock_gate u_low_gate (
      .clk       (clk),
      .enable    (low_enable),
      .scan_en   (scan_en),
      .gated_clk (low_clk)
    );

    clock_gate u_high_gate (
      .clk       (clk),
      .enable    (high_enable),
      .scan_en   (scan_en),
      .gated_clk (high_clk)
    );

    always_ff @(posedge low_clk) begin
      set_low <= set_data[BANK];
    end

    always_ff @(posedge high_clk) begin
      set_high <= set_data[BANK];
    end

    // segment of this entry
    always_comb begin
      word = '0;
      for (int segment = 0; segment < 8; segment++) begin
        word = word | ({16{read_segment[segment]}} & set_low[16*segment +: 16]);
        word = word | ({16{read_segment[segment+8]}} & set_high[16*segment +: 16]);
      end
    end

    assign entry_word[entry] = word;
  end

  // READOUT

  always_comb begin
    read_mask = '0;
    for (int entry = 0; entry < 64; entry++) begin
      read_mask = read_mask | ({16{read_entry[entry]}} & entry_word[entry]);
    end
  end

endmodule
