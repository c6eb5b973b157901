// SEC-DED check bits for one 57-bit directory word.
module bank_ecc_encode (
  input  logic [56:0] data,
  output logic [63:0] word
);

  // CODE LAYOUT
  // The word is a (64,57) extended Hamming code. Data bit d is given the
  // Hamming position of the d-th number in 3..63 that is not a power of two
  // (d0 at 3, d1 at 5, d2 at 6, d3 at 7, d4 at 9, d11 at 15, d26 at 31, d56 at
  // 63). Word bits [56:0] hold the data and word bit 57+j holds check bit j
  // (position 2**j), the even parity of the data bits whose position has bit j
  // set. Word bit 63 is the even parity of word bits [62:0]. On read the
  // syndrome names the position of a single flipped bit among [62:0], and a
  // zero syndrome with odd overall parity names bit 63. An all-zero word is
  // valid and reads as an empty entry.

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

  logic [5:0] check;

  always_comb begin
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      check[bit_index] = 1'b0;
      for (int data_index = 0; data_index < 57; data_index++) begin
        check[bit_index] = check[bit_index] ^ (data[data_index] & POSITION[data_index][bit_index]);
      end
    end
  end

  assign word[56:0]  = data;
  assign word[62:57] = check;
  assign word[63]    = ^{check, data};

endmodule
