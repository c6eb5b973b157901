module tb_router
  import dir_pkg::*;
(
  input  logic              core_clk,
  input  logic              core_rst_n,
  output logic              req0_valid,
  output logic [FLIT_W-1:0] req0_flit,
  input  logic              req0_credit,
  output logic              req1_valid,
  output logic [FLIT_W-1:0] req1_flit,
  input  logic              req1_credit,
  output logic [3:0]        ack_valid,
  output logic [4*ACK_W-1:0] ack_flit,
  input  logic [3:0]        ack_credit,
  input  logic              rsp0_valid,
  input  logic [FLIT_W-1:0] rsp0_flit,
  output logic              rsp0_credit,
  input  logic              rsp1_valid,
  input  logic [FLIT_W-1:0] rsp1_flit,
  output logic              rsp1_credit,
  input  logic              inv_valid,
  input  logic [FLIT_W-1:0] inv_flit,
  output logic              inv_credit
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int LINES = 1344;
  localparam int SWEEP_CYCLES = SETS;

  // INGRESS QUEUES
  logic [FLIT_W-1:0] req_queue [2][$];
  int                req_owner [2][$];   // core * LINES + line, or -1 - core for configuration
  int                req_serial [2][$];  // the scoreboard's number of the request
  logic [ACK_W-1:0]  ack_queue [4][$];
  longint            ack_owner [4][$];   // line, segment and mask of the cores answered
  int                req_credits [2];
  int                ack_credits [4];
  int                send_percent;
  int                ack_percent;

  // EGRESS PLACES (rsp0, rsp1, inv)
  int capacity [3];
  int slice_credits [3];
  int release_due [3][$];
  int credit_owed [3];
  bit hold_credit [3];
  int delay_min [3];
  int delay_max [3];
  int arrivals [3];

  // RESET
  bit in_reset;
  int release_cycle;
  int grant_cycle;
  int grant_delay;
  int first_credit_cycle;
  bit checks_on;

  // TRACE
  bit trace;

  initial begin
    for (int ch = 0; ch < 2; ch++) begin
      req_credits[ch] = 0;
    end
    for (int ch = 0; ch < 4; ch++) begin
      ack_credits[ch] = 0;
    end
    for (int ch = 0; ch < 3; ch++) begin
      slice_credits[ch] = 0;
      credit_owed[ch] = 0;
      arrivals[ch] = 0;
    end
    default_knobs();
    in_reset = 1;
    release_cycle = 0;
    grant_cycle = -1;
    first_credit_cycle = -1;
    checks_on = 0;
    trace = $test$plusargs("trace");
    req0_valid = 0;
    req0_flit = '0;
    req1_valid = 0;
    req1_flit = '0;
    ack_valid = '0;
    ack_flit = '0;
    rsp0_credit = 0;
    rsp1_credit = 0;
    inv_credit = 0;
  end

  function automatic void default_knobs();
    for (int ch = 0; ch < 3; ch++) begin
      capacity[ch] = 8;
      hold_credit[ch] = 0;
      delay_min[ch] = 0;
      delay_max[ch] = 0;
    end
    send_percent = 100;
    ack_percent = 100;
    grant_delay = 6;
  endfunction

  function automatic void push_request(int channel, logic [FLIT_W-1:0] flit, int owner, int number);
    req_queue[channel].push_back(flit);
    req_owner[channel].push_back(owner);
    req_serial[channel].push_back(number);
  endfunction

  function automatic void push_ack(int channel, logic [ACK_W-1:0] flit, longint owner);
    ack_queue[channel].push_back(flit);
    ack_owner[channel].push_back(owner);
  endfunction

  // A mesh merges the flits of different cores in any order. The newest
  // flit of a core passes the queued flits of other cores and stays behind
  // its own core's earlier ones.
  function automatic void move_ahead(int core);
    int from;
    int to;
    logic [FLIT_W-1:0] flit;
    int owner;
    int number;
    for (int ch = 0; ch < 2; ch++) begin
      from = -1;
      for (int i = req_queue[ch].size() - 1; i >= 0 && from < 0; i--)
        if (owner_core(req_owner[ch][i]) == core) from = i;
      if (from < 0) continue;
      to = 0;
      for (int i = from - 1; i >= 0 && to == 0; i--)
        if (owner_core(req_owner[ch][i]) == core) to = i + 1;
      flit = req_queue[ch][from];
      owner = req_owner[ch][from];
      number = req_serial[ch][from];
      req_queue[ch].delete(from);
      req_owner[ch].delete(from);
      req_serial[ch].delete(from);
      req_queue[ch].insert(to, flit);
      req_owner[ch].insert(to, owner);
      req_serial[ch].insert(to, number);
    end
  endfunction

  function automatic int owner_core(int owner);
    return owner >= 0 ? owner / LINES : -1 - owner;
  endfunction

  function automatic bit queues_empty();
    for (int ch = 0; ch < 2; ch++) if (req_queue[ch].size() != 0) return 0;
    for (int ch = 0; ch < 4; ch++) if (ack_queue[ch].size() != 0) return 0;
    return 1;
  endfunction

  function automatic int queued_requests(int channel);
    return req_queue[channel].size();
  endfunction

  function automatic void set_egress(int channel, int places, int low, int high);
    capacity[channel] = places;
    delay_min[channel] = low;
    delay_max[channel] = high;
  endfunction

  function automatic void enter_reset();
    in_reset = 1;
    for (int ch = 0; ch < 3; ch++) begin
      slice_credits[ch] = 0;
      release_due[ch].delete();
      credit_owed[ch] = 0;
    end
    for (int ch = 0; ch < 2; ch++) begin
      req_credits[ch] = 0;
    end
    for (int ch = 0; ch < 4; ch++) begin
      ack_credits[ch] = 0;
    end
    first_credit_cycle = -1;
    grant_cycle = -1;
  endfunction

  function automatic void leave_reset();
    in_reset = 0;
    release_cycle = aweigh_tb.scoreboard.cycle;
    grant_cycle = release_cycle + grant_delay;
  endfunction

  function automatic void ingress_credit(bit is_ack, int channel);
    int cycle;
    cycle = aweigh_tb.scoreboard.cycle;
    if (first_credit_cycle < 0) first_credit_cycle = cycle;
    if (cycle - release_cycle < SWEEP_CYCLES)
      aweigh_tb.scoreboard.fail($sformatf("ingress credit %0d cycles after the reset, before the sweep could end",
                                          cycle - release_cycle));
    if (is_ack) begin
      ack_credits[channel]++;
      if (ack_credits[channel] > ACK_BUFFER)
        aweigh_tb.scoreboard.fail($sformatf("ack%0d credits exceed its %0d places", channel, ACK_BUFFER));
    end else begin
      req_credits[channel]++;
      if (req_credits[channel] > REQ_BUFFER)
        aweigh_tb.scoreboard.fail($sformatf("req%0d credits exceed its %0d places", channel, REQ_BUFFER));
    end
  endfunction

  function automatic void egress_arrival(int channel, logic [FLIT_W-1:0] flit);
    string name;
    name = channel == 2 ? "inv" : $sformatf("rsp%0d", channel);
    assert (slice_credits[channel] > 0)
      else aweigh_tb.scoreboard.fail($sformatf("flit on %s without a credit: %h", name, flit));
    if (slice_credits[channel] > 0) slice_credits[channel]--;
    arrivals[channel]++;
    release_due[channel].push_back(aweigh_tb.scoreboard.cycle + delay_min[channel] +
                                   $urandom_range(delay_max[channel] - delay_min[channel]));
  endfunction

  always @(negedge core_clk) begin
    int cycle;
    cycle = aweigh_tb.scoreboard.cycle;

    // DRIVE REQUESTS AND ACKS
    req0_valid <= 0;
    req1_valid <= 0;
    req0_flit <= '0;
    req1_flit <= '0;
    ack_valid <= '0;
    ack_flit <= '0;
    rsp0_credit <= 0;
    rsp1_credit <= 0;
    inv_credit <= 0;
    if (core_rst_n && !in_reset) begin
      for (int ch = 0; ch < 2; ch++) begin
        if (req_credits[ch] > 0 && req_queue[ch].size() != 0 && $urandom_range(99) < send_percent) begin
          int owner;
          int number;
          logic [FLIT_W-1:0] flit;
          owner = req_owner[ch].pop_front();
          number = req_serial[ch].pop_front();
          flit = req_queue[ch].pop_front();
          if (ch == 0) begin
            req0_valid <= 1;
            req0_flit <= flit;
          end else begin
            req1_valid <= 1;
            req1_flit <= flit;
          end
          req_credits[ch]--;
          if (trace) $display("%0d req%0d op %0d core %0d line %h data %h", cycle, ch, flit[RQ_OP_LSB +: 3],
                              flit[RQ_CORE_LSB +: CORE_W], flit[RQ_LINE_LSB +: LINE_W], flit[RQ_DATA_LSB +: DATA_W]);
          if (owner >= 0) aweigh_tb.scoreboard.request_sent(owner / LINES, owner % LINES, number, ch, int'(flit[RQ_OP_LSB +: 3]));
          else aweigh_tb.scoreboard.request_sent(-1 - owner, -1, number, ch, int'(flit[RQ_OP_LSB +: 3]));
        end
      end
      for (int ch = 0; ch < 4; ch++) begin
        if (ack_credits[ch] > 0 && ack_queue[ch].size() != 0 && $urandom_range(99) < ack_percent) begin
          ack_valid[ch] <= 1;
          if (trace) $display("%0d ack%0d epoch %0d txn %0d count %0d wb %0d", cycle, ch, ack_queue[ch][0][AK_EPOCH_BIT],
                              ack_queue[ch][0][AK_TXN_LSB +: TXN_W], ack_queue[ch][0][AK_COUNT_LSB +: 5],
                              ack_queue[ch][0][AK_WB_BIT]);
          ack_flit[ch*ACK_W +: ACK_W] <= ack_queue[ch].pop_front();
          ack_credits[ch]--;
          aweigh_tb.cores.ack_sent(ack_owner[ch].pop_front());
        end
      end

      // EGRESS CREDITS
      if (credit_owed[0] > 0 && !hold_credit[0]) begin
        rsp0_credit <= 1;
        credit_owed[0]--;
        slice_credits[0]++;
      end
      if (credit_owed[1] > 0 && !hold_credit[1]) begin
        rsp1_credit <= 1;
        credit_owed[1]--;
        slice_credits[1]++;
      end
      if (credit_owed[2] > 0 && !hold_credit[2]) begin
        inv_credit <= 1;
        credit_owed[2]--;
        slice_credits[2]++;
      end
    end

    #(0.05);

    // SAMPLE
    if (!core_rst_n) begin
      if (!in_reset) begin
        enter_reset();
        aweigh_tb.cores.core_reset();
      end
    end else begin
      if (in_reset) leave_reset();
      if (cycle == grant_cycle) begin
        for (int ch = 0; ch < 3; ch++) credit_owed[ch] = capacity[ch];
      end
      if (checks_on && $isunknown({req0_credit, req1_credit, ack_credit, rsp0_valid, rsp0_flit,
                                   rsp1_valid, rsp1_flit, inv_valid, inv_flit}))
        aweigh_tb.scoreboard.fail($sformatf("unknown value on a mesh output: credits %b %b %b, rsp0 %b %h, rsp1 %b %h, inv %b %h",
                                            req0_credit, req1_credit, ack_credit, rsp0_valid, rsp0_flit,
                                            rsp1_valid, rsp1_flit, inv_valid, inv_flit));
      if (req0_credit) ingress_credit(0, 0);
      if (req1_credit) ingress_credit(0, 1);
      for (int ch = 0; ch < 4; ch++) if (ack_credit[ch]) ingress_credit(1, ch);
      if (trace && rsp0_valid) $display("%0d rsp0 type %0d core %0d line %h data %h", cycle, rsp0_flit[RS_TYPE_LSB +: 4],
                                        rsp0_flit[RS_CORE_LSB +: CORE_W], rsp0_flit[RS_LINE_LSB +: LINE_W],
                                        rsp0_flit[RS_DATA_LSB +: DATA_W]);
      if (trace && rsp1_valid) $display("%0d rsp1 type %0d core %0d line %h data %h", cycle, rsp1_flit[RS_TYPE_LSB +: 4],
                                        rsp1_flit[RS_CORE_LSB +: CORE_W], rsp1_flit[RS_LINE_LSB +: LINE_W],
                                        rsp1_flit[RS_DATA_LSB +: DATA_W]);
      if (trace && inv_valid) $display("%0d inv type %0d segment %0d mask %h line %h epoch %0d txn %0d", cycle,
                                       inv_flit[IV_TYPE_LSB +: 2], inv_flit[IV_SEG_LSB +: 4], inv_flit[IV_MASK_LSB +: 16],
                                       inv_flit[IV_LINE_LSB +: LINE_W], inv_flit[IV_EPOCH_BIT], inv_flit[IV_TXN_LSB +: TXN_W]);
      // An INV and a grant that meet at a core in one cycle: the core takes
      // the INV first and uses the grant once, the safe reading of its rules.
      if (inv_valid) begin
        egress_arrival(2, inv_flit);
        aweigh_tb.cores.invalidation(inv_flit);
      end
      if (rsp0_valid) begin
        egress_arrival(0, rsp0_flit);
        aweigh_tb.cores.response(0, rsp0_flit);
      end
      if (rsp1_valid) begin
        egress_arrival(1, rsp1_flit);
        aweigh_tb.cores.response(1, rsp1_flit);
      end
      for (int ch = 0; ch < 3; ch++) begin
        for (int i = release_due[ch].size() - 1; i >= 0; i--) begin
          if (release_due[ch][i] <= cycle) begin
            release_due[ch].delete(i);
            credit_owed[ch]++;
          end
        end
      end
    end

    aweigh_tb.cores.step();
    aweigh_tb.scoreboard.cycle++;
    -> aweigh_tb.tick;
  end

endmodule
