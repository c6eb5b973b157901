// Merged presence of a group of entries over one half of the cores.
module bank_sharers #(
  parameter int FIRST_SEGMENT = 0
) (
  input  logic [15:0]       ways,
  input  logic [15:0][3:0]  segment,
  input  logic [15:0][15:0] presence,
  output logic [127:0]      cores
);

  logic [7:0][15:0][15:0] term;

  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      for (int way = 0; way < 16; way++) begin
        term[slot][way] = (ways[way] && segment[way] == 4'(FIRST_SEGMENT + slot)) ? presence[way] : 16'd0;
      end
    end
  end

  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      cores[16 * slot +: 16] = 16'd0;
      for (int way = 0; way < 16; way++) begin
        cores[16 * slot +: 16] = cores[16 * slot +: 16] | term[slot][way];
      end
    end
  end

endmodule
