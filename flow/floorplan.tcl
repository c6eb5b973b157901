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
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs $level_lefs] { read_lef $lef }
foreach lib [concat $libs(slow) $level_libs] { read_liberty $lib }
read_verilog $::env(INPUT)
link_design $design
read_sdc $::env(SDC)
source $rc_tcl
set_dont_use $dont_use

# SCAN FLOPS
scan_swap_flops

# OUTLINE
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
}
lassign [plan_outline $cell_area] die core
initialize_floorplan -die_area $die -core_area $core -site $site
source $tracks_tcl
if {[llength $core] == 4} {
  lassign $core lx ly ux uy
  set core [list $lx $ly $ux $ly $ux $uy $lx $uy]
}
set core_area 0.0
foreach {x0 y0} $core {x1 y1} [concat [lrange $core 2 end] [lrange $core 0 1]] {
  set core_area [expr {$core_area + ($x0 * $y1 - $x1 * $y0) / 2.0}]
}
puts [format "outline: cells and macros %.0f um2, core %.0f um2, utilization %.1f%%" \
  $cell_area $core_area [expr {100.0 * $cell_area / $core_area}]]

# MACROS AND KEEP-OUTS
plan_macros
plan_keepouts
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $halo_x -halo_width_y $halo_y

# PINS
plan_pins

# SAVE
write_db $build/2_floorplan.odb
write_def $build/2_floorplan.def
