set flow_dir [file dirname [info script]]
set design $::env(DESIGN)
set build $::env(BUILD)
set level_lefs {}
set level_libs {}
source $flow_dir/common.tcl
source $flow_dir/$design.tcl
set_thread_count $::env(THREADS)

# READ
# The corners and the built clock tree of the later stages, so that each port budget takes the
# reference pin that the layout was timed with.
read_corners
read_db $::env(INPUT)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# CONSTRAINTS
write_sdc -no_timestamp $::env(OUTPUT)
puts "sdc: [llength [all_clocks]] clocks, [file size $::env(OUTPUT)] bytes"
