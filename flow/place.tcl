set flow_dir [file dirname [info script]]
set design $::env(DESIGN)
set build $::env(BUILD)
set level_lefs {}
set level_libs {}
source $flow_dir/common.tcl
source $flow_dir/$design.tcl
source $flow_dir/scan.tcl
set_thread_count $::env(THREADS)

# READ
foreach lib [concat $libs(slow) $level_libs] { read_liberty $lib }
read_db $::env(INPUT)
read_sdc $::env(SDC)
source $rc_tcl
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# GLOBAL PLACEMENT
# The enable net is held until the scan tree is built on its own loads.
set scan_en_net [get_nets -of_objects [get_ports scan_en]]
set_dont_touch $scan_en_net
global_placement -timing_driven -density $place_density

# SCAN STITCH
unset_dont_touch $scan_en_net
scan_stitch $scan_domains
scan_enable_tree
global_connect

# REPAIR AND LEGALIZE
if {![info exists hold_enable_at_place]} { set hold_enable_at_place 0 }
estimate_parasitics -placement
repair_design
if {$hold_enable_at_place} {
  repair_timing -setup -repair_tns 100 -skip_buffer_removal
} else {
  repair_timing -setup -repair_tns 100
}
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > $build/4_place.setup.rpt
report_design_area

# SAVE
write_db $build/4_place.odb
write_def $build/4_place.def
write_verilog $build/4_place.v
