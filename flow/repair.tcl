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
  repair_routed_layout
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
