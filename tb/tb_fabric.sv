module tb_fabric
  import dir_pkg::*;
(
  input  logic              fabric_clk,
  input  logic              fabric_rst_n,
  input  logic              core_rst_n,
  input  logic              mem_req_valid,
  output logic              mem_req_ready,
  input  logic [FLIT_W-1:0] mem_req_data,
  output logic              mem_rsp_valid,
  input  logic              mem_rsp_ready,
  output logic [FLIT_W-1:0] mem_rsp_data
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int LINES = 1344;

  // MEMORY
  int unsigned mem_version [LINES];
  int unsigned read_delivered [LINES];
  int          read_count [LINES];
  int          errors_delivered [LINES];

  // REQUESTS TAKEN, OLDEST FIRST
  logic [FLIT_W-1:0] held_request [$];
  int                held_due [$];
  bit                presenting;
  logic [FLIT_W-1:0] response;

  // KNOBS
  int ready_percent;
  int latency_min;
  int latency_max;
  bit hold_all;
  int hold_line;
  int error_line;
  int write_error_line;
  bit write_error_next;  // the next WRITE presented, whatever its line
  bit checks_on;

  // COUNTS
  int cycle;
  int reads;
  int writes;
  int responses_taken;
  int old_epoch_taken;
  int reset_cycles;
  bit last_stalled;
  logic [FLIT_W-1:0] last_request;

  initial begin
    for (int i = 0; i < LINES; i++) begin
      mem_version[i] = 32'h4000_0000 | (i * 8 + 1);
      read_delivered[i] = 0;
      read_count[i] = 0;
      errors_delivered[i] = 0;
    end
    presenting = 0;
    response = '0;
    default_knobs();
    checks_on = 0;
    cycle = 0;
    reads = 0;
    writes = 0;
    responses_taken = 0;
    old_epoch_taken = 0;
    reset_cycles = 0;
    last_stalled = 0;
    last_request = '0;
    mem_req_ready = 0;
    mem_rsp_valid = 0;
    mem_rsp_data = '0;
  end

  function automatic void default_knobs();
    ready_percent = 100;
    latency_min = 4;
    latency_max = 12;
    hold_all = 0;
    hold_line = -1;
    error_line = -1;
    write_error_line = -1;
    write_error_next = 0;
  endfunction

  // Counts that a run reads as totals since its start
  function automatic void clear_counts();
    for (int i = 0; i < LINES; i++) begin
      read_count[i] = 0;
      errors_delivered[i] = 0;
    end
    old_epoch_taken = 0;
  endfunction

  // Cores number their versions upwards from 0x0010_0000, and every line
  // starts with a version of 0x4000_0000 and above, older than all of them.
  function automatic int unsigned version_rank(int unsigned version);
    return version >= 32'h4000_0000 ? 0 : version;
  endfunction

  function automatic int pick_response();
    bit seen [int];
    for (int i = 0; i < held_request.size(); i++) begin
      int index;
      index = aweigh_tb.refmodel.find_line(held_request[i][MQ_LINE_LSB +: LINE_W]);
      if (!seen.exists(index) && !hold_all && index != hold_line && held_due[i] <= cycle) return i;
      seen[index] = 1;
    end
    return -1;
  endfunction

  // Handling a request at the moment its response is presented keeps the
  // requests of one line in the order they were taken.
  task automatic present_next();
    int slot;
    int index;
    logic [FLIT_W-1:0] request;
    slot = pick_response();
    if (slot < 0) return;
    request = held_request[slot];
    held_request.delete(slot);
    held_due.delete(slot);
    index = aweigh_tb.refmodel.find_line(request[MQ_LINE_LSB +: LINE_W]);
    response = '0;
    response[MQ_OP_LSB +: 2] = request[MQ_OP_LSB +: 2];
    response[MQ_EPOCH_BIT] = request[MQ_EPOCH_BIT];
    response[MQ_TXN_LSB +: TXN_W] = request[MQ_TXN_LSB +: TXN_W];
    response[MQ_LINE_LSB +: LINE_W] = request[MQ_LINE_LSB +: LINE_W];
    // A WRITE answered with the error bit leaves memory as it was.
    if (request[MQ_OP_LSB +: 2] == MEM_WRITE) begin
      if (index == write_error_line || write_error_next) begin
        response[MQ_ERROR_BIT] = 1'b1;
        write_error_line = -1;
        write_error_next = 0;
      end else begin
        if (version_rank(request[MQ_DATA_LSB +: DATA_W]) < version_rank(mem_version[index]))
          aweigh_tb.scoreboard.fail($sformatf("memory of line %0d goes back from version %h to the older %h",
                                              index, mem_version[index], request[MQ_DATA_LSB +: DATA_W]));
        mem_version[index] = request[MQ_DATA_LSB +: DATA_W];
      end
    end else begin
      response[MQ_DATA_LSB +: DATA_W] = mem_version[index];
      if (index == error_line) begin
        response[MQ_ERROR_BIT] = 1'b1;
        error_line = -1;
      end
    end
    presenting = 1;
  endtask

  task automatic take_request();
    int index;
    logic [LINE_W-1:0] addr;
    addr = mem_req_data[MQ_LINE_LSB +: LINE_W];
    index = aweigh_tb.refmodel.find_line(addr);
    if (mem_req_data[95] || mem_req_data[12:0] != '0)
      aweigh_tb.scoreboard.fail($sformatf("malformed fabric request %h", mem_req_data));
    if (mem_req_data[MQ_OP_LSB +: 2] == MEM_READ && mem_req_data[MQ_DATA_LSB +: DATA_W] != '0)
      aweigh_tb.scoreboard.fail($sformatf("fabric READ with data %h", mem_req_data));
    if (index < 0) begin
      aweigh_tb.scoreboard.fail($sformatf("fabric request for line %h that no core asked for", addr));
      return;
    end
    // The fabric half of the bridge sees a core reset a few cycles late.
    if (core_rst_n && reset_cycles == 0 && mem_req_data[MQ_EPOCH_BIT] != aweigh_tb.refmodel.epoch)
      aweigh_tb.scoreboard.fail($sformatf("fabric request of epoch %0d", mem_req_data[MQ_EPOCH_BIT]));
    if (int'(mem_req_data[MQ_TXN_LSB + 4 +: 2]) != aweigh_tb.refmodel.bank_of(index))
      aweigh_tb.scoreboard.fail($sformatf("fabric request for bank %0d line with transaction %0d",
                                          aweigh_tb.refmodel.bank_of(index), mem_req_data[MQ_TXN_LSB +: TXN_W]));
    if (aweigh_tb.router.trace)
      $display("%0d mem_req op %0d epoch %0d txn %0d line %h data %h", aweigh_tb.scoreboard.cycle,
               mem_req_data[MQ_OP_LSB +: 2], mem_req_data[MQ_EPOCH_BIT], mem_req_data[MQ_TXN_LSB +: TXN_W], addr,
               mem_req_data[MQ_DATA_LSB +: DATA_W]);
    if (mem_req_data[MQ_OP_LSB +: 2] == MEM_WRITE) writes++;
    else begin
      reads++;
      read_count[index]++;
    end
    held_request.push_back(mem_req_data);
    held_due.push_back(cycle + latency_min + $urandom_range(latency_max - latency_min));
  endtask

  always @(negedge fabric_clk) begin
    // DRIVE
    if (!fabric_rst_n) begin
      held_request.delete();
      held_due.delete();
      presenting = 0;
    end else if (!presenting) begin
      present_next();
    end
    mem_req_ready <= fabric_rst_n && ($urandom_range(99) < ready_percent);
    mem_rsp_valid <= presenting;
    mem_rsp_data <= presenting ? response : '0;

    #(0.05);

    // SAMPLE
    if (!fabric_rst_n || !core_rst_n) reset_cycles++;
    else reset_cycles = 0;
    if (checks_on) begin
      if ($isunknown({mem_req_valid, mem_req_data, mem_rsp_ready}))
        aweigh_tb.scoreboard.fail($sformatf("unknown value on a fabric output: mem_req %b %h, mem_rsp_ready %b",
                                            mem_req_valid, mem_req_data, mem_rsp_ready));
      // The bridge stays in reset while either domain's reset is seen.
      if (reset_cycles > 4 && (mem_req_valid || mem_rsp_ready))
        aweigh_tb.scoreboard.fail("mem_req_valid or mem_rsp_ready high during a reset");
      if (last_stalled && fabric_rst_n && core_rst_n && (!mem_req_valid || mem_req_data != last_request))
        aweigh_tb.scoreboard.fail("fabric request changed before it was taken");
    end
    if (fabric_rst_n && mem_req_valid && mem_req_ready) take_request();
    last_stalled = fabric_rst_n && core_rst_n && mem_req_valid && !mem_req_ready;
    last_request = mem_req_data;
    // A response is delivered only in a cycle with mem_rsp_ready high. Grants
    // check their data against the last READ delivered for their line.
    if (fabric_rst_n && presenting && mem_rsp_ready) begin
      int index;
      assert (mem_rsp_valid && mem_rsp_ready);
      index = aweigh_tb.refmodel.find_line(response[MQ_LINE_LSB +: LINE_W]);
      responses_taken++;
      if (aweigh_tb.router.trace)
        $display("%0d mem_rsp op %0d epoch %0d txn %0d line %h data %h error %0d", aweigh_tb.scoreboard.cycle,
                 response[MQ_OP_LSB +: 2], response[MQ_EPOCH_BIT], response[MQ_TXN_LSB +: TXN_W],
                 response[MQ_LINE_LSB +: LINE_W], response[MQ_DATA_LSB +: DATA_W], response[MQ_ERROR_BIT]);
      // Responses taken before the fabric half sees a core reset are lost
      // in the bridge, so only those taken afterwards are counted.
      if (response[MQ_EPOCH_BIT] != aweigh_tb.refmodel.epoch) begin
        if (core_rst_n && reset_cycles == 0) old_epoch_taken++;
      end
      else if (response[MQ_ERROR_BIT])
        errors_delivered[index]++;
      else if (response[MQ_OP_LSB +: 2] == MEM_READ)
        read_delivered[index] = response[MQ_DATA_LSB +: DATA_W];
      presenting = 0;
    end
    cycle++;
  end

endmodule
