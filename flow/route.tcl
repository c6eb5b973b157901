set flow_dir [file dirname [info script]]
set design $::env(DESIGN)
set build $::env(BUILD)
set level_lefs {}
set level_libs {}
source $flow_dir/common.tcl
source $flow_dir/$design.tcl
source $::env(LAYOUT_HOOKS)
set_thread_count $::env(THREADS)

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

# GLOBAL ROUTE
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
route_globally -congestion_iterations 100 -congestion_report_file $build/6_route.congestion.rpt -verbose

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
report_corners groute
global_route -start_incremental
with_scan_enable_live { repair_design_held_ports -slew_margin $slew_margin }
hold_scan_enable
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -allow_congestion
# The incremental pass leaves a few edges over, so the nets are routed again in full.
route_globally -congestion_iterations 100 -congestion_report_file $build/6_route.congestion.rpt
global_connect
estimate_parasitics -global_routing
report_corners repaired

# Detailed routing starts only from timing within reach of closing at the slow corner.
set setup_floor [expr {-$route_setup_reach * [get_property [get_clocks core_clk] period]}]
set worst [worst_slack max slow]
if {$worst ne "" && $worst < $setup_floor} {
  error "route: setup slack $worst on global routes, below $setup_floor"
}

# ANTENNAS
set antennas [check_antennas -report_file $build/6_route.antenna.rpt]
if {$antennas > 0} {
  repair_antennas -jumper_only -ratio_margin $antenna_margin
}

# DETAILED ROUTE
detailed_route -output_drc $build/6_route.drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer
report_markers route
set faults [wiring_faults]
puts "route: $faults wiring faults"
release_scan_enable

# REPORTS
extract_for_timing $rcx_rules
report_corners route
report_clock_skew -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

# SAVE
write_db $build/6_route.odb
write_def $build/6_route.def
