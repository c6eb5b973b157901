--- a/tb/tb_tests.sv
+++ b/tb/tb_tests.sv
@@ -4398,6 +4398,10 @@
         cases.push_back("grant_past_freed_waiter");
         cases.push_back("high_entry_waiter_replayed");
       end
+      "cases_eco": begin
+        cases.push_back("victim_chain");
+        cases.push_back("stray_ack");
+      end
       default: cases.push_back(name);
     endcase
   endfunction
@@ -4487,10 +4491,282 @@
       "fill":         run_fill();
       "park_order":   run_park_order();
       "wb_err_owner": run_wb_err_owner();
+      "victim_chain": run_victim_chain();
+      "stray_ack":    run_stray_ack();
       default:        aweigh_tb.scoreboard.fail($sformatf("unknown test %s", name));
     endcase
   endtask
 
+  // VICTIMS AMONG CHAINED LINES
+  // The bench keeps the pseudo-LRU tree and the lines of one set as the
+  // interface describes them. Node n has the lower half of its ways under node
+  // 2n+1 and the upper half under node 2n+2, and a set bit points to the upper
+  // half. The slice goes idle after every request, so each read touches one
+  // way, and a new entry takes the lowest free way, as in the directed run.
+  bit [14:0]        chain_tree;
+  int               chain_line [WAYS];      // -1 for a free way
+  logic [WAYS-1:0]  chain_disabled;
+
+  function automatic void chain_clear();
+    chain_tree = '0;
+    chain_disabled = '0;
+    foreach (chain_line[way]) chain_line[way] = -1;
+  endfunction
+
+  function automatic void tree_touch(int way);
+    int node;
+    bit upper;
+    node = 0;
+    for (int level = 3; level >= 0; level--) begin
+      upper = 1'((way >> level) & 1);
+      chain_tree[node] = !upper;
+      node = 2 * node + 1 + int'(upper);
+    end
+  endfunction
+
+  // The pseudo-LRU way among the given ways. The walk follows each node's
+  // pointer unless that half holds none of them.
+  function automatic int tree_pick(logic [WAYS-1:0] ways);
+    int node;
+    int base;
+    int size;
+    bit lower_any;
+    bit upper_any;
+    bit upper;
+    node = 0;
+    base = 0;
+    for (size = WAYS; size > 1; size = size / 2) begin
+      lower_any = 0;
+      upper_any = 0;
+      for (int i = 0; i < size / 2; i++) begin
+        lower_any = lower_any | ways[base + i];
+        upper_any = upper_any | ways[base + size / 2 + i];
+      end
+      upper = upper_any && (chain_tree[node] || !lower_any);
+      if (upper) base = base + size / 2;
+      node = 2 * node + 1 + int'(upper);
+    end
+    return base;
+  endfunction
+
+  function automatic int entries_of(int index);
+    int count;
+    count = 0;
+    foreach (chain_line[way]) if (chain_line[way] == index) count++;
+    return count;
+  endfunction
+
+  function automatic int lowest_free();
+    foreach (chain_line[way]) if (chain_line[way] < 0 && !chain_disabled[way]) return way;
+    return -1;
+  endfunction
+
+  // A read that takes a new entry in a free way, by a miss or for a new segment
+  task automatic chain_fill(int core, int index);
+    int way;
+    way = lowest_free();
+    request(core, RDS, index);
+    wait_idle();
+    chain_line[way] = index;
+    tree_touch(way);
+  endtask
+
+  // A read that hits the entry of its own segment in the given way
+  task automatic chain_hit(int core, int way);
+    request(core, RDS, chain_line[way]);
+    wait_idle();
+    tree_touch(way);
+  endtask
+
+  // A read that needs a new entry in the full set must evict the line of the
+  // pseudo-LRU way among the unchained candidates, or among all candidates
+  // when every one is chained. The case names what the set must show before
+  // the read: 0 the pseudo-LRU way unchained, 1 it chained with unchained
+  // candidates left, 2 every candidate chained.
+  task automatic expect_chain_victim(int core, int index, int meant);
+    logic [WAYS-1:0] candidate;
+    logic [WAYS-1:0] unchained;
+    int earlier_flits [WAYS];
+    int plain;
+    int victim;
+    int evicted;
+    int seen;
+    int way;
+    for (int w = 0; w < WAYS; w++) begin
+      candidate[w] = chain_line[w] >= 0 && chain_line[w] != index && !chain_disabled[w];
+      unchained[w] = candidate[w] && entries_of(chain_line[w]) == 1;
+      earlier_flits[w] = chain_line[w] >= 0 ? aweigh_tb.cores.inv_flits[chain_line[w]] : 0;
+    end
+    plain = tree_pick(candidate);
+    victim = tree_pick(unchained != '0 ? unchained : candidate);
+    seen = unchained == '0 ? 2 : (unchained[plain] ? 0 : 1);
+    $display("victim choice: candidates %h, unchained %h, pseudo-LRU way %0d, expected victim way %0d",
+             candidate, unchained, plain, victim);
+    if (seen != meant) begin
+      aweigh_tb.scoreboard.fail($sformatf("bench: the set shows case %0d, not case %0d", seen, meant));
+      return;
+    end
+    request(core, RDS, index);
+    wait_idle();
+    evicted = -1;
+    for (int w = WAYS - 1; w >= 0; w--)
+      if (chain_line[w] >= 0 && aweigh_tb.cores.inv_flits[chain_line[w]] != earlier_flits[w]) evicted = w;
+    if (evicted < 0 || chain_line[evicted] != chain_line[victim])
+      aweigh_tb.scoreboard.fail($sformatf("a read needing an entry in a full set evicted way %0d, expected way %0d (pseudo-LRU way %0d)",
+                                          evicted, victim, plain));
+    for (int w = 0; w < WAYS; w++)
+      if (chain_line[w] >= 0 && chain_line[w] != chain_line[victim] && aweigh_tb.cores.inv_flits[chain_line[w]] != earlier_flits[w])
+        aweigh_tb.scoreboard.fail($sformatf("the eviction for way %0d also invalidated the line in way %0d", victim, w));
+    for (int w = 0; w < WAYS; w++) if (w != victim && chain_line[w] == chain_line[victim]) chain_line[w] = -1;
+    chain_line[victim] = -1;
+    way = lowest_free();
+    chain_line[way] = index;
+    tree_touch(way);
+  endtask
+
+  task automatic run_victim_chain();
+    int steer [7] = '{12, 13, 8, 9, 10, 11, 0};
+    wait_ready();
+
+    // Chained lines where the pseudo-LRU points
+    // Set 26 of bank 1 is filled in way order, one segment for each way, with
+    // chained lines in ways 0 and 1, 8 and 9, and 10 and 11. The tree points
+    // to way 0, then to way 8, and at last to the unchained way 4.
+    chain_clear();
+    for (int w = 0; w < WAYS; w++)
+      chain_fill(core_of(w, 0), (w == 1 || w == 9 || w == 11) ? chain_line[w - 1] : line(1, 26, 10 + w));
+    expect_chain_victim(core_of(0, 1), line(1, 26, 40), 1);
+    expect_chain_victim(core_of(0, 2), line(1, 26, 41), 1);
+    expect_chain_victim(core_of(0, 3), line(1, 26, 42), 0);
+
+    // Every candidate chained
+    // Set 27 holds seven chained lines in ways 0 to 13 and single lines in
+    // ways 14 and 15. Hits turn the tree to way 14, way 15 is disabled, and a
+    // new segment reads the line in way 14, so neither unchained way is a
+    // candidate.
+    chain_clear();
+    for (int w = 0; w < WAYS; w++)
+      chain_fill(core_of(w, 0), (w < 14 && w % 2 == 1) ? chain_line[w - 1] : line(1, 27, 10 + w));
+    foreach (steer[i]) chain_hit(core_of(steer[i], 5), steer[i]);
+    write_register(1, int'(REG_WAY_DISABLE), 32'h8000, 32'h8000, 32'hffff);
+    chain_disabled[15] = 1;
+    expect_chain_victim(core_of(3, 6), chain_line[14], 2);
+    write_register(1, int'(REG_WAY_DISABLE), 32'h0, 32'h0, 32'hffff);
+    final_checks();
+  endtask
+
+  // STRAY ACKS
+  // An ack flit that the bench makes up, with no core behind it
+  task automatic send_ack(int channel, bit epoch, int txn, int count);
+    aweigh_tb.router.push_ack(channel, {epoch, 6'(txn), 5'(count), 1'b0, 3'b000}, {16'hffff, 48'h0});
+    cycles(20);
+  endtask
+
+  function automatic int last_txn(int index, int kind);
+    for (int i = event_line.size() - 1; i >= 0; i--)
+      if (event_line[i] == index && event_kind[i] == kind) return event_txn[i];
+    return -1;
+  endfunction
+
+  // The transaction number of the last event of a kind on a watched line
+  task automatic find_txn(int index, int kind, output int txn);
+    int start;
+    start = aweigh_tb.scoreboard.cycle;
+    txn = last_txn(index, kind);
+    while (txn < 0) begin
+      cycles(1);
+      txn = last_txn(index, kind);
+      if (aweigh_tb.scoreboard.cycle - start > 500) begin
+        aweigh_tb.scoreboard.fail($sformatf("bench: no event of kind %0d on line %0d", kind, index));
+        return;
+      end
+    end
+  endtask
+
+  task automatic run_stray_ack();
+    int status;
+    int counts;
+    int flits;
+    int txn;
+    int x;
+    int y;
+    status = int'(REG_TRK_STATUS);
+    counts = int'(REG_TRK_COUNTS);
+    wait_ready();
+
+    // Ordinary traffic with invalidations leaves the bit clear
+    for (int i = 0; i < 24; i++) pool_lines.push_back(line(i % BANKS, 30 + i % 6, 400 + i));
+    for (int segment = 0; segment < SEGMENTS; segment++)
+      for (int k = 0; k < 2; k++) pool_cores.push_back(core_of(segment, 4 + 5 * k));
+    start_traffic(50);
+    cycles(1500);
+    traffic_on = 0;
+    wait_idle();
+    flits = 0;
+    foreach (pool_lines[i]) flits += aweigh_tb.cores.inv_flits[pool_lines[i]];
+    $display("%0d invalidation flits in the ordinary traffic", flits);
+    if (flits == 0) aweigh_tb.scoreboard.fail("bench: the traffic sent no invalidation");
+    check_register(int'(CFG_TRACKER), status, 32'h0, 32'hf);
+    check_register(int'(CFG_TRACKER), counts, 32'h0, 32'h00ff_ffff);
+
+    // An ack of the other epoch is counted and leaves it clear
+    $display("%0d ack of the other epoch for transaction 5", aweigh_tb.scoreboard.cycle);
+    send_ack(0, !aweigh_tb.refmodel.epoch, 5, 1);
+    check_register(int'(CFG_TRACKER), status, 32'h0, 32'hf);
+    check_register(int'(CFG_TRACKER), counts, 32'h0000_0001, 32'h00ff_ffff);
+
+    // An ack for a transaction number with nothing open sets it
+    $display("%0d ack for transaction 5, which is not open", aweigh_tb.scoreboard.cycle);
+    send_ack(1, aweigh_tb.refmodel.epoch, 5, 1);
+    check_register(int'(CFG_TRACKER), status, 32'h2, 32'hf);
+
+    // It stays set through traffic, a clear of bit 0 and writes to other registers
+    start_traffic(50);
+    cycles(500);
+    traffic_on = 0;
+    wait_idle();
+    check_register(int'(CFG_TRACKER), status, 32'h2, 32'hf);
+    write_register(int'(CFG_TRACKER), status, 32'h1, 32'h2, 32'hf);
+    for (int register = 2; register < 16; register++) write_register(int'(CFG_TRACKER), register, '1, '0, '1);
+    check_register(int'(CFG_TRACKER), status, 32'h2, 32'hf);
+
+    // A write of 1 clears it
+    write_register(int'(CFG_TRACKER), status, 32'h2, 32'h0, 32'hf);
+    check_register(int'(CFG_TRACKER), status, 32'h0, 32'hf);
+
+    // An ack for an open miss, which sent no invalidation, sets it
+    x = line(2, 60, 1);
+    watch(x);
+    aweigh_tb.fabric.hold_line = x;
+    request(core_of(6, 6), RDS, x);
+    find_txn(x, EVENT_READ, txn);
+    $display("%0d ack for transaction %0d, an open miss", aweigh_tb.scoreboard.cycle, txn);
+    send_ack(2, aweigh_tb.refmodel.epoch, txn, 1);
+    aweigh_tb.fabric.hold_line = -1;
+    wait_idle();
+    check_register(int'(CFG_TRACKER), status, 32'h2, 32'hf);
+    write_register(int'(CFG_TRACKER), status, 32'h2, 32'h0, 32'hf);
+
+    // Too many acks for an open invalidation are counted and leave it clear
+    // Two sharers in segment 9 are invalidated and their acks held back, so
+    // an ack of count 3 would take the counter below zero.
+    y = line(3, 61, 1);
+    watch(y);
+    request(core_of(9, 1), RDS, y);
+    wait_idle();
+    request(core_of(9, 2), RDS, y);
+    wait_idle();
+    aweigh_tb.cores.hold_ack_line = y;
+    request(core_of(12, 1), RDX, y);
+    find_txn(y, EVENT_INV + int'(INV_SHARER), txn);
+    $display("%0d ack of count 3 for transaction %0d, which expects 2", aweigh_tb.scoreboard.cycle, txn);
+    send_ack(3, aweigh_tb.refmodel.epoch, txn, 3);
+    aweigh_tb.cores.hold_ack_line = -1;
+    wait_idle();
+    check_register(int'(CFG_TRACKER), status, 32'h0, 32'hf);
+    final_checks(32'h0000_0301);
+  endtask
+
   // DISPATCH
   task automatic run(string name);
     string cases [$];
