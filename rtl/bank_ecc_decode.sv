// SEC-DED correction of one directory word read from its SRAM.
module bank_ecc_decode (
  input  logic [63:0] word,
  output logic [56:0] data,
  output logic [56:0] flip,
  output logic        corrected,
  output logic        failed
);

  // Same code as bank_ecc_encode.
  localparam logic [56:0][5:0] POSITION = data_positions();

  function automatic logic [56:0][5:0] data_positions();
    logic [56:0][5:0] result;
    int index;
    result = '0;
    index = 0;
    for (int position = 3; position < 64; position++) begin
      if ((position & (position - 1)) != 0) begin
        result[index] = 6'(position);
        index++;
      end
    end
    return result;
  endfunction

  logic [5:0] syndrome;
  logic       parity_error;

  // SYNDROME
  always_comb begin
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      syndrome[bit_index] = word[57 + bit_index];
      for (int data_index = 0; data_index < 57; data_index++) begin
        syndrome[bit_index] = syndrome[bit_index] ^ (word[data_index] & POSITION[data_index][bit_index]);
      end
    end
  end

  assign parity_error = ^word;

  // CORRECTION
  always_comb begin
    for (int data_index = 0; data_index < 57; data_index++) begin
      flip[data_index] = parity_error && (syndrome == POSITION[data_index]);
    end
  end

  assign corrected = parity_error;
  assign failed    = !parity_error && (syndrome != 6'd0);
  assign data      = failed ? 57'd0 : (word[56:0] ^ flip);

endmodule
