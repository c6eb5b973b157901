set flow_dir [file dirname [info script]]
set design $::env(DESIGN)
set build $::env(BUILD)
set level_lefs {}
set level_libs {}
set level_gds {}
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

# FILL
# Every row is filled, since the layout deck wants the wells continuous.
filler_placement $fill_cells
global_connect
check_placement

# CHECKS
# Fill can crowd wires that the router left near a cell edge, so the router's checker runs again.
check_routing_rules $build/7_finish.drc.rpt
report_markers finish
set faults [wiring_faults]
if {$faults > 0} { error "finish: $faults wiring faults" }
check_power_grid -net VDD {*}[expr {$abstract ? {} : {-dont_require_terminals}}]
check_power_grid -net VSS {*}[expr {$abstract ? {} : {-dont_require_terminals}}]

# REPORTS
extract_for_timing $rcx_rules
report_corners finish
report_clock_skew -digits 1
report_design_area

# SAVE
write_db $build/7_finish.odb
write_def $build/7_finish.def
write_verilog $build/7_finish.v

# GDS ARGUMENTS
# The stream step reads the same LEFs and the cells' layouts, one argument a line.
set arguments [list --def $build/7_finish.def --top $design --tech $stream_tech --allow-empty $empty_cells]
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs $level_lefs] { lappend arguments --lef $lef }
foreach gds [concat $cell_gds $level_gds] { lappend arguments --gds $gds }
set file [open $build/7_finish.gds.args w]
puts $file [join $arguments \n]
close $file
