// Replacement word of a bank: pseudo-LRU tree, chained flags and waiter count of every set.
module bank_replacement
  import dir_pkg::*;
(
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,

  // SRAM ACCESS
  input  logic               read_cycle,
  input  logic               write_cycle,
  input  logic               sweep,
  input  logic [SET_W-1:0]   address,

  // READ AND CHECK
  input  logic               read_load,
  input  logic               check_load,
  output logic [14:0]        plru,
  output logic               set_waiting,
  output logic               corrected,
  output logic               failed,

  // UPDATE AND WRITE
  input  logic               encode_load,
  input  logic               touch_valid,
  input  logic [15:0]        touch,
  input  logic [15:0]        member,
  input  logic [15:0]        freed,
  input  logic [3:0]         wait_add,
  input  logic               wait_sub
);

  logic [ENTRY_W-1:0]      read_data;
  logic [ENTRY_W-1:0]      write_word;
  logic                    write_enable;

  // SRAM
  sram_128x64 u_sram (
    .clk        (clk),
    .enable     (read_cycle || (write_cycle && (write_enable || sweep))),
    .write      (write_cycle),
    .address    (address),
    .write_data (write_word),
    .read_data  (read_data)
  );

  // READ REGISTER
  logic                    read_clk;
  logic [ENTRY_W-1:0]      read_word;
  logic [15:0]             chained;
  logic [3:0]              waiting;

  clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_load || reset),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (reset) begin
      read_word <= '0;
    end else begin
      read_word <= read_data;
    end
  end

  // CHECK
  // An uncorrectable word decodes as all zeros, which is a fresh tree with no
  // chained flags and no waiters, and the pass writes it back as such.
  logic [ENTRY_DATA_W-1:0] check_data;
  logic                    check_corrected;
  logic                    check_failed;
  logic                    check_clk;

  bank_ecc_decode u_decode (
    .word      (read_word),
    .data      (check_data),
    .flip      (),
    .corrected (check_corrected),
    .failed    (check_failed)
  );

  clock_gate u_check_gate (
    .clk       (clk),
    .enable    (check_load || reset),
    .scan_en   (scan_en),
    .gated_clk (check_clk)
  );

  always_ff @(posedge check_clk) begin
    if (reset) begin
      plru      <= '0;
      chained   <= '0;
      waiting   <= '0;
      corrected <= 1'b0;
      failed    <= 1'b0;
    end else begin
      plru      <= check_data[R_PLRU_LSB +: 15];
      chained   <= check_data[R_CHAIN_LSB +: 16];
      waiting   <= check_data[R_WAIT_LSB +: 4];
      corrected <= check_corrected;
      failed    <= check_failed;
    end
  end

  // PSEUDO-LRU UPDATE
  // Each node on the touched way's path is turned to point away from it.
  logic [14:0] next_plru;

  for (genvar level = 0; level < 4; level++) begin : g_level
    for (genvar index = 0; index < (1 << level); index++) begin : g_node
      localparam int NODE = (1 << level) - 1 + index;
      localparam int HALF = 8 >> level;
      localparam int BASE = index * 2 * HALF;
      logic left_touch;
      logic right_touch;
      assign left_touch  = |touch[BASE +: HALF];
      assign right_touch = |touch[BASE + HALF +: HALF];
      assign next_plru[NODE] = (touch_valid && left_touch) ? 1'b1 : ((touch_valid && right_touch) ? 1'b0 : plru[NODE]);
    end
  end

  // CHAINED FLAGS
  logic [15:0] next_chained;
  logic [15:0] member_below;
  logic        multiple;

  always_comb begin
    for (int way = 0; way < 16; way++) begin
      member_below[way] = (way == 0) ? 1'b0 : |(member & ((16'd1 << way) - 16'd1));
    end
  end

  assign multiple = |(member & member_below);

  always_comb begin
    for (int way = 0; way < 16; way++) begin
      if (member[way]) begin
        next_chained[way] = multiple;
      end else if (freed[way]) begin
        next_chained[way] = 1'b0;
      end else begin
        next_chained[way] = chained[way];
      end
    end
  end

  // WAITER COUNT
  // A count lost to an uncorrectable word stays at zero rather than wrap.
  logic [3:0] next_waiting;

  assign set_waiting  = waiting != 4'd0;
  assign next_waiting = waiting + wait_add - {3'd0, wait_sub && set_waiting};

  // ENCODE AND WRITE REGISTER
  logic [ENTRY_DATA_W-1:0] next_word;
  logic [ENTRY_W-1:0]      encoded;
  logic                    write_clk;

  assign next_word = {22'd0, next_waiting, next_chained, next_plru};

  bank_ecc_encode u_encode (
    .data (next_word),
    .word (encoded)
  );

  clock_gate u_write_gate (
    .clk       (clk),
    .enable    (encode_load || reset),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (reset) begin
      write_word   <= '0;
      write_enable <= 1'b0;
    end else begin
      write_word   <= encoded;
      write_enable <= 1'b1;
    end
  end

endmodule
