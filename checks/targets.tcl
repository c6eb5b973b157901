# KIT CELLS
# Master name patterns of the cells that the scan checks look for.
set flop_cells {^(DFF|SDF)}
set scan_flop_cells {^SDF}
set clock_gate_cells {^ICG}
set buffer_cells {^(BUF|HB)}
set inverter_cells {^(INV|CKINVDC)}

# BANK
dict set targets dir_bank {
  utilization     {56.0 0.5}
  top_layer       M6
  macro_plan      columns
  macro_master    fakeram7_128x64
  macro_count     17
  replacement     *repl*
  column_orients  {west MY east R0}
  macro_step      {0.048 0.048}
  pins            {{* north}}
  chains          {{0 15 core_clk}}
  chain_limit     390
  first_stage     *first_stage*
  enable_fanout   24
}

# TRACKER
dict set targets dir_tracker {
  utilization     {55.0 0.5}
  top_layer       M6
  macro_plan      pair
  macro_master    fakeregfile_64x64
  macro_count     2
  pair_orients    {west MY east R0}
  macro_step      {0.048 0.048}
  pins            {{* north}}
  chains          {{0 79 core_clk}}
  chain_limit     390
  first_stage     *first_stage*
  enable_fanout   24
}

# TOP
# The partitions' chains pass through the top unchanged, so each index range
# names the block that holds it. The top's own chains follow, core domain first.
dict set targets aweigh_dir {
  utilization     {}
  top_layer       M7
  macro_plan      blocks
  blocks {
    u_bank0   {dir_bank MX}
    u_bank1   {dir_bank MX}
    u_bank2   {dir_bank R0}
    u_bank3   {dir_bank R0}
    u_tracker {dir_tracker R0}
  }
  macro_step      {0.432 2.16}
  channels        {{u_bank0 u_bank1} {u_tracker u_bank2} {u_bank2 u_bank3}}
  channel_limit   12.0
  pins {
    {core_clk corner} {core_rst_n notch_south} {ack* notch_south} {req* notch_south}
    {inv* notch_west} {rsp* notch_west}
    {mem_* west} {fabric_clk west} {fabric_rst_n west}
    {scan_* south}
  }
  pin_order       {{ack* req*} {inv* rsp*}}
  corner_reach    6.0
  chain_limit     390
  first_stage     *first_stage*
  enable_fanout   24
}

# TOP SCAN CHAINS
# The top's chain ranges follow the RTL package: the banks', the tracker's, then its own.
source constraints/scan_chains.tcl
set chain_plan {}
set bank_chains $scan_count(BANK_CHAINS)
for {set bank 0} {$bank < $scan_count(BANKS)} {incr bank} {
  lappend chain_plan [list [expr {$bank * $bank_chains}] [expr {($bank + 1) * $bank_chains - 1}] u_bank$bank]
}
set tracker_first [expr {$scan_count(BANKS) * $bank_chains}]
lappend chain_plan [list $tracker_first [expr {$scan_first_top_chain - 1}] u_tracker]
lappend chain_plan [list $scan_first_top_chain [expr {$scan_first_fabric_chain - 1}] core_clk]
lappend chain_plan [list $scan_first_fabric_chain $scan_last_chain fabric_clk]
dict set targets aweigh_dir chains $chain_plan
