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
foreach lib $libs($corner) { read_liberty $lib }
read_db $::env(INPUT)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $rc_tcl
extract_for_timing $rcx_rules
report_clock_latency -digits 1

# VIEWS
write_timing_model -library_name ${design}_$corner $build/$design.$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/$design.lef
}
