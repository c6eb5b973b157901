// Configuration and error status registers of a bank.
module bank_status
  import dir_pkg::*;
(
  input  logic              clk,
  input  logic              reset,

  // CONFIGURATION ACCESS
  input  logic              cfg_valid,
  input  logic              cfg_write,
  input  logic [3:0]        cfg_reg,
  input  logic [DATA_W-1:0] cfg_data,
  output logic [DATA_W-1:0] cfg_value,       // value after the access

  // ECC EVENTS OF A PASS
  input  logic              check_valid,
  input  logic [16:0]       corrected,       // ways, then the replacement word
  input  logic [16:0]       failed,
  input  logic [SET_W-1:0]  check_set,

  // INJECTION
  input  logic              inject_done,
  output logic [15:0]       way_disable,
  output logic              inject_armed,
  output logic              inject_double,
  output logic [3:0]        inject_way,
  output logic [5:0]        inject_bit
);

  logic             fatal;
  logic [SET_W-1:0] fatal_set;
  logic [3:0]       fatal_way;
  logic             fatal_replacement;
  logic [7:0]       error_count;

  logic [15:0]      next_way_disable;
  logic             next_fatal;
  logic [SET_W-1:0] next_fatal_set;
  logic [3:0]       next_fatal_way;
  logic             next_fatal_replacement;
  logic [7:0]       next_error_count;
  logic             next_inject_armed;
  logic             next_inject_double;
  logic [3:0]       next_inject_way;
  logic [5:0]       next_inject_bit;

  // ECC EVENTS
  logic [4:0]       corrected_count;
  logic [8:0]       count_sum;
  logic [3:0]       first_failed_way;
  logic             any_failed;

  always_comb begin
    corrected_count = 5'd0;
    for (int index = 0; index < 17; index++) begin
      corrected_count = corrected_count + {4'd0, corrected[index]};
    end
  end

  always_comb begin
    first_failed_way = 4'd0;
    for (int way = 15; way >= 0; way--) begin
      if (failed[way]) begin
        first_failed_way = 4'(way);
      end
    end
  end

  assign any_failed = |failed;
  assign count_sum  = {1'b0, error_count} + {4'd0, corrected_count};

  // NEXT VALUES
  logic write_disable;
  logic write_status;
  logic write_inject;

  assign write_disable = cfg_valid && cfg_write && cfg_reg == REG_WAY_DISABLE;
  assign write_status  = cfg_valid && cfg_write && cfg_reg == REG_BANK_STATUS;
  assign write_inject  = cfg_valid && cfg_write && cfg_reg == REG_INJECT;

  // A configuration pass and the ECC events of a request pass never fall in
  // one cycle, so the value read back is taken before the events. That keeps
  // the decision logic off the read path.
  logic [15:0]      written_way_disable;
  logic             written_fatal;
  logic [7:0]       written_error_count;
  logic             written_inject_armed;
  logic             written_inject_double;
  logic [3:0]       written_inject_way;
  logic [5:0]       written_inject_bit;

  always_comb begin
    written_way_disable   = write_disable ? cfg_data[15:0] : way_disable;
    written_fatal         = fatal;
    written_error_count   = error_count;
    written_inject_armed  = inject_armed;
    written_inject_double = inject_double;
    written_inject_way    = inject_way;
    written_inject_bit    = inject_bit;
    if (write_status && cfg_data[0]) begin
      written_fatal       = 1'b0;
      written_error_count = 8'd0;
    end
    if (write_status && |cfg_data[23:16]) begin
      written_error_count = 8'd0;
    end
    if (write_inject) begin
      written_inject_armed  = cfg_data[0];
      written_inject_double = cfg_data[1];
      written_inject_way    = cfg_data[7:4];
      written_inject_bit    = cfg_data[13:8];
    end
  end

  always_comb begin
    next_way_disable   = written_way_disable;
    next_fatal         = written_fatal;
    next_fatal_set     = fatal_set;
    next_fatal_way     = fatal_way;
    next_fatal_replacement    = fatal_replacement;
    next_error_count   = written_error_count;
    next_inject_armed  = written_inject_armed;
    next_inject_double = written_inject_double;
    next_inject_way    = written_inject_way;
    next_inject_bit    = written_inject_bit;
    if (check_valid && any_failed && !fatal) begin
      next_fatal      = 1'b1;
      next_fatal_set  = check_set;
      next_fatal_way  = first_failed_way;
      next_fatal_replacement = !(|failed[15:0]);
    end
    if (check_valid) begin
      next_error_count = count_sum[8] ? 8'd255 : count_sum[7:0];
    end
    if (inject_done) begin
      next_inject_armed = 1'b0;
    end
  end

  // REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      way_disable   <= '0;
      fatal         <= 1'b0;
      fatal_set     <= '0;
      fatal_way     <= '0;
      fatal_replacement    <= 1'b0;
      error_count   <= '0;
      inject_armed  <= 1'b0;
      inject_double <= 1'b0;
      inject_way    <= '0;
      inject_bit    <= '0;
    end else begin
      way_disable   <= next_way_disable;
      fatal         <= next_fatal;
      fatal_set     <= next_fatal_set;
      fatal_way     <= next_fatal_way;
      fatal_replacement    <= next_fatal_replacement;
      error_count   <= next_error_count;
      inject_armed  <= next_inject_armed;
      inject_double <= next_inject_double;
      inject_way    <= next_inject_way;
      inject_bit    <= next_inject_bit;
    end
  end

  // READ VALUE
  always_comb begin
    case (cfg_reg)
      REG_WAY_DISABLE: cfg_value = {16'd0, written_way_disable};
      REG_BANK_STATUS: cfg_value = {8'd0, written_error_count, 3'd0, fatal_replacement, fatal_way, fatal_set, written_fatal};
      REG_INJECT:      cfg_value = {18'd0, written_inject_bit, written_inject_way, 2'd0, written_inject_double, written_inject_armed};
      default:         cfg_value = '0;
    endcase
  end

endmodule
