// One way of a bank: its entry SRAM, read register, check and match, and write register.
module bank_way
  import dir_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,

  // SRAM ACCESS
  input  logic                    read_cycle,
  input  logic                    write_cycle,
  input  logic                    sweep,
  input  logic [SET_W-1:0]        address,

  // READ AND CHECK
  input  logic                    read_load,
  input  logic                    check_load,
  input  logic [TAG_W-1:0]        request_tag,
  input  logic [TAG_W-1:0]        victim_tag,
  output logic [TAG_W-1:0]        check_tag,     // raw tag ahead of the check register
  output logic [TAG_W-1:0]        check_tag_flip,
  output logic                    check_valid,
  output logic [ENTRY_DATA_W-1:0] entry,
  output logic                    hit,
  output logic                    victim_hit,
  output logic                    corrected,
  output logic                    failed,

  // DECISION AND WRITE
  input  logic                    decide_load,
  input  logic [ENTRY_DATA_W-1:0] decide_entry,
  input  logic                    decide_write,
  output logic                    write_planned,
  input  logic                    inject,
  input  logic                    encode_load,
  input  logic                    link_update,
  input  logic                    link_valid,
  input  logic [3:0]              link_way,
  input  logic [ENTRY_W-1:0]      inject_mask
);

  logic [ENTRY_W-1:0]      read_data;
  logic [ENTRY_W-1:0]      write_word;
  logic                    write_enable;
  logic                    sram_enable;

  // SRAM
  assign sram_enable = read_cycle || (write_cycle && (write_enable || sweep));

  sram_128x64 u_sram (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (write_cycle),
    .address    (address),
    .write_data (write_word),
    .read_data  (read_data)
  );

  // READ REGISTER
  logic                    read_clk;
  logic [ENTRY_W-1:0]      read_word;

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

  // CHECK AND MATCH
  logic [ENTRY_DATA_W-1:0] check_data;
  logic [ENTRY_DATA_W-1:0] check_flip;
  logic                    check_corrected;
  logic                    check_failed;
  logic                    check_hit;
  logic                    check_victim_hit;

  bank_ecc_decode u_decode (
    .word      (read_word),
    .data      (check_data),
    .flip      (check_flip),
    .corrected (check_corrected),
    .failed    (check_failed)
  );

  // Tags are compared on the raw bits with the correction folded in, so the
  // compare runs beside the syndrome rather than after the corrected word.
  assign check_tag        = read_word[E_TAG_LSB +: TAG_W];
  assign check_tag_flip   = check_flip[E_TAG_LSB +: TAG_W];
  assign check_valid      = check_data[E_STATE_LSB +: 3] != ST_INVALID;
  assign check_hit        = check_valid && ((read_word[E_TAG_LSB +: TAG_W] ^ check_flip[E_TAG_LSB +: TAG_W]) == request_tag);
  assign check_victim_hit = check_valid && ((read_word[E_TAG_LSB +: TAG_W] ^ check_flip[E_TAG_LSB +: TAG_W]) == victim_tag);

  logic                    check_clk;

  clock_gate u_check_gate (
    .clk       (clk),
    .enable    (check_load || reset),
    .scan_en   (scan_en),
    .gated_clk (check_clk)
  );

  always_ff @(posedge check_clk) begin
    if (reset) begin
      entry      <= '0;
      hit        <= 1'b0;
      victim_hit <= 1'b0;
      corrected  <= 1'b0;
      failed     <= 1'b0;
    end else begin
      entry      <= check_data;
      hit        <= check_hit;
      victim_hit <= check_victim_hit;
      corrected  <= check_corrected;
      failed     <= check_failed;
    end
  end

  // DECISION REGISTER
  logic                    decide_clk;
  logic [ENTRY_DATA_W-1:0] next_entry;
  logic                    next_write;

  clock_gate u_decide_gate (
    .clk       (clk),
    .enable    (decide_load || reset),
    .scan_en   (scan_en),
    .gated_clk (decide_clk)
  );

  always_ff @(posedge decide_clk) begin
    if (reset) begin
      next_entry <= '0;
      next_write <= 1'b0;
    end else begin
      next_entry <= decide_entry;
      next_write <= decide_write;
    end
  end

  assign write_planned = next_write;

  // ENCODE
  logic [ENTRY_DATA_W-1:0] linked_entry;
  logic [ENTRY_W-1:0]      encoded;

  always_comb begin
    linked_entry = next_entry;
    linked_entry[E_FREE_LSB +: 2] = 2'b00;
    if (link_update) begin
      linked_entry[E_LINKV_BIT]      = link_valid;
      linked_entry[E_LINKW_LSB +: 4] = link_valid ? link_way : 4'd0;
    end
  end

  bank_ecc_encode u_encode (
    .data (linked_entry),
    .word (encoded)
  );

  // WRITE REGISTER
  logic                    write_clk;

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
      write_word   <= (inject && next_write) ? (encoded ^ inject_mask) : encoded;
      write_enable <= next_write;
    end
  end

endmodule
