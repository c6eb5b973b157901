module tb_refmodel;
  timeunit 1ns;
  timeprecision 1ps;
  import dir_pkg::*;

  localparam int LINES = 1344;
  localparam int NONE = -1;

  // LINE TABLE
  logic [LINE_W-1:0] line_addr [LINES];
  int                line_count;
  int                line_lookup [logic [LINE_W-1:0]];

  // LISTING
  // A core may be listed for a line once granted, until another core is
  // granted ownership or the directory is swept. Pending reads count too,
  // because the bank lists the requester before its grant leaves the slice.
  logic [CORES-1:0] granted [LINES];
  int               owner [LINES];
  int unsigned      last_written [LINES];

  // REGISTER MODEL
  logic        epoch;
  logic [15:0] way_disable [BANKS];
  logic        fabric_error;

  initial begin
    line_count = 0;
    epoch = 1'b0;
    fabric_error = 1'b0;
    for (int i = 0; i < LINES; i++) begin
      line_addr[i] = '0;
      granted[i] = '0;
      owner[i] = NONE;
      last_written[i] = 0;
    end
    for (int b = 0; b < BANKS; b++) way_disable[b] = '0;
  end

  function automatic logic [LINE_W-1:0] make_addr(int bank, int set, int tag);
    logic [LINE_W-1:0] addr;
    addr = '0;
    addr[5:0] = 6'd21;
    addr[7:6] = bank[1:0];
    addr[14:8] = set[6:0];
    addr[41:15] = tag[26:0];
    return addr;
  endfunction

  function automatic int add_line(int bank, int set, int tag);
    logic [LINE_W-1:0] addr;
    int index;
    addr = make_addr(bank, set, tag);
    if (line_lookup.exists(addr)) return line_lookup[addr];
    if (line_count >= LINES) begin
      aweigh_tb.scoreboard.fail("line table full");
      return 0;
    end
    index = line_count;
    line_count++;
    line_addr[index] = addr;
    line_lookup[addr] = index;
    last_written[index] = aweigh_tb.fabric.mem_version[index];
    return index;
  endfunction

  function automatic int find_line(logic [LINE_W-1:0] addr);
    if (line_lookup.exists(addr)) return line_lookup[addr];
    return NONE;
  endfunction

  function automatic int bank_of(int index);
    return int'(line_addr[index][7:6]);
  endfunction

  function automatic int set_of(int index);
    return int'(line_addr[index][14:8]);
  endfunction

  function automatic bit read_pending(int core, int index);
    int op;
    op = aweigh_tb.scoreboard.pending_op(core, index);
    return op == int'(OP_RDS) || op == int'(OP_RDX);
  endfunction

  function automatic bit can_list(int core, int index);
    return granted[index][core] || read_pending(core, index);
  endfunction

  // Recalls go to the last owner, or to a core whose exclusive grant may
  // still be queued in the slice.
  function automatic bit can_recall(int core, int index);
    return owner[index] == core || read_pending(core, index);
  endfunction

  // A GNT_S that the core uses only once still lists it, but it may have
  // left the slice after a later owner's grant, so the owner stays.
  function automatic void note_grant(int core, int index, bit exclusive, bit used_once);
    if (exclusive) begin
      granted[index] = '0;
      owner[index] = core;
    end else if (!used_once && owner[index] != core) begin
      owner[index] = NONE;
    end
    granted[index][core] = 1'b1;
  endfunction

  function automatic void forget_all();
    for (int i = 0; i < LINES; i++) begin
      granted[i] = '0;
      owner[i] = NONE;
    end
  endfunction

  // Response types that a request may see. An owner's RDS is answered GNT_X.
  function automatic bit type_allowed(int op, int kind, bit owns);
    case (op)
      int'(OP_RDS):    return kind == (owns ? int'(RSP_GNT_X) : int'(RSP_GNT_S)) || kind == int'(RSP_RETRY) ||
                              kind == int'(RSP_ERR);
      int'(OP_RDX):    return kind == int'(RSP_GNT_X) || kind == int'(RSP_RETRY) || kind == int'(RSP_ERR);
      int'(OP_WB):     return kind == int'(RSP_WB_ACK) || kind == int'(RSP_RETRY) || kind == int'(RSP_ERR);
      int'(OP_EVS):    return kind == int'(RSP_EVS_ACK);
      int'(OP_CFG_RD),
      int'(OP_CFG_WR): return kind == int'(RSP_CFG_ACK);
      default:         return kind == int'(RSP_ERR);
    endcase
  endfunction

endmodule
