set flow_dir [file dirname [info script]]
set design $::env(DESIGN)
set build $::env(BUILD)
set level_lefs {}
set level_libs {}
source $flow_dir/common.tcl
source $flow_dir/$design.tcl
source $::env(LAYOUT_HOOKS)
set_thread_count $::env(THREADS)

# The ECO stage runs this script once a corner, with only that corner loaded, as the sign-off
# times them. With both loaded, an input timed from a register's clock pin behind a clock gate
# read the tracker's scan inputs 8 to 14 ps better at hold than either corner alone.
if {[info exists ::env(CORNER)]} { set repair_corners [list $::env(CORNER)] }
set output [expr {[info exists ::env(OUTPUT)] ? $::env(OUTPUT) : "$build/6_repair"}]

# READ
read_corners
read_db $::env(INPUT)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $rc_tcl
use_extraction_rules $rcx_rules
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_wire_rc -clock -layer $clock_wire_layer
extract_for_timing $rcx_rules
report_corners routed

# PORT NETS
# A repair can hang a gate on an input's own net beside its port buffer, where the sign-off
# wants a buffer alone. Such a gate moves behind the buffer, its wires are routed again, and the
# port nets are held through this stage's repair so that none gains a gate again.
set block [ord::get_db_block]
set port_nets {}
set moves {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} { continue }
  set net [$bterm getNet]
  if {$net eq "NULL"} { continue }
  set buffers {}
  set gates {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} { continue }
    set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
    if {$cell ne "" && [get_property $cell is_buffer]} { lappend buffers $iterm } else { lappend gates $iterm }
  }
  if {![llength $buffers]} {
    if {[llength $gates]} { puts "ports: [$bterm getName] drives [llength $gates] gates and no buffer" }
    continue
  }
  lappend port_nets [$net getName]
  if {![llength $gates]} { continue }
  set buffer [[lindex $buffers 0] getInst]
  set buffered NULL
  foreach iterm [$buffer getITerms] {
    if {[$iterm isOutputSignal]} { set buffered [$iterm getNet] }
  }
  if {$buffered eq "NULL"} { error "ports: [$buffer getName] on [$bterm getName] drives no net" }
  foreach gate $gates { lappend moves [list $gate $net $buffered] }
}
if {[llength $moves]} {
  global_route -start_incremental
  set touched {}
  foreach move $moves {
    lassign $move iterm from to
    puts "ports: [[$iterm getInst] getName] moves from [$from getName] to [$to getName]"
    $iterm disconnect
    $iterm connect $to
    lappend touched $from $to
  }
  foreach net [lsort -unique $touched] { odb::dbWire_destroy [$net getWire] }
  global_route -end_incremental
  detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
  extract_for_timing $rcx_rules
  report_corners ports
}
puts "ports: [llength $moves] gates moved behind port buffers, [llength $port_nets] port nets held"

# MISSES
if {![info exists routed_hold_floor]} { set routed_hold_floor 0 }
set limits [with_scan_enable_live {
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}
}]
set misses 0
foreach corner $repair_corners {
  foreach side {max min} {
    set worst [worst_slack $side $corner]
    set floor [expr {$side eq "max" ? $routed_setup_floor : $routed_hold_floor}]
    if {$worst ne "" && $worst < $floor} { incr misses }
  }
}
puts "repair: $misses corner checks under their floor, $limits pins past a limit"

# ROUTED REPAIR
# A route that meets timing and limits passes through unchanged. Otherwise the routed layout is
# repaired on its extracted parasitics, rerouted and extracted again, round by round. The scan
# enable tree keeps its buffers, which repair_timing would read as needless under case analysis.
if {$misses || $limits} {
  hold_scan_enable
  if {[llength $port_nets]} { set_dont_touch [get_nets $port_nets] }
  repair_routed_layout
  if {[llength $port_nets]} { unset_dont_touch [get_nets $port_nets] }
  release_scan_enable
  set limits [with_scan_enable_live {
    expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}
  }]
  puts "repair: $limits pins past a limit after the repair"

  # The repair's reroute can leave a wire that loops on itself, which one more pass of the
  # router takes up, since it routes unsound wires anew.
  if {[wiring_faults] > 0} {
    detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
  }
  # A fault that the second pass keeps is routed again from its global route, with its wire gone.
  set unsound [wiring_fault_nets]
  if {[llength $unsound]} {
    global_route -start_incremental
    foreach net $unsound {
      puts "repair: [$net getName] routed again"
      odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
  }
  global_connect
}

# SAVE
# The database is written ahead of extraction, which may drop the router's patches.
report_markers repair
set faults [wiring_faults]
puts "repair: $faults wiring faults"
write_db $output.odb
write_def $output.def

# REPORTS
extract_for_timing $rcx_rules
report_corners repair
report_clock_skew -digits 1
with_scan_enable_live { report_check_types -max_slew -max_capacitance -max_fanout -violators }
report_design_area
