set flow_dir [file dirname [info script]]
set design $::env(DESIGN)
set build $::env(BUILD)
set level_lefs {}
set level_libs {}
source $flow_dir/common.tcl
source $flow_dir/$design.tcl
source $::env(LAYOUT_HOOKS)
set corner $::env(CORNER)
set_thread_count $::env(THREADS)

# READ
# One corner a session: with several loaded, every view takes the slow clock-to-output.
# PARTITION_VIEWS leaves the ports undriven, so the clock port's driver counts in no arc.
if {![info exists ::env(PARTITION_VIEWS)]} { error "views: PARTITION_VIEWS must be set" }
foreach lib [concat $libs($corner) [level_views $corner]] { read_liberty $lib }
read_db $::env(INPUT)
set ::clock_tree_built 1
# The top's SDC drives every input with a buffer, which the tile times in front of the pins
# itself, so its view is read with those lines passed over, as the partitions' are.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(SDC)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]
source $rc_tcl
extract_for_timing $rcx_rules
report_clock_latency -digits 1

# VIEWS
write_timing_model -library_name ${design}_$corner $build/$design.$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/$design.lef
}
