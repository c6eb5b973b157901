# The register clock pins against which the top's own session times its ports, at one corner and
# mode. Flat timing reads them back, so that its port budgets are the sign-off's: flat, the mean
# clock arrival would count the partitions' registers as well.
set check_dir [file dirname [file normalize [info script]]]
set flow_dir [file join [file dirname $check_dir] flow]
set design aweigh_dir
set build $::env(BUILD)
set level_lefs {}
set level_libs {}
source $flow_dir/common.tcl
source $flow_dir/$design.tcl
set corner $::env(CORNER)
set mode $::env(MODE)
set output $::env(OUTPUT)
set_thread_count $::env(THREADS)

proc give_up {message} {
  puts "FAIL port reference $::mode $::corner: $message"
  exit 1
}

# READ
if {![info exists libs($corner)]} { give_up "no corner $corner" }
foreach lib [concat $libs($corner) [level_views $corner]] {
  if {![file readable $lib]} { give_up "no Liberty $lib" }
  read_liberty $lib
}
set spef $::env(SPEF)
foreach file [list $build/7_finish.odb $spef constraints/$design.$mode.sdc] {
  if {![file readable $file]} { give_up "no file $file" }
}
read_db $build/7_finish.odb
read_spef $spef
set ::clock_tree_built 1
read_sdc constraints/$design.$mode.sdc

# REFERENCES
# The same call as the SDC's, in the same session, names the same register.
set lines {}
foreach clock {core_clk fabric_clk} {
  set words [at_mean_arrival $clock]
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} { give_up "$clock has no reference pin: $words" }
  set pin [sta::get_full_name [lindex $words [expr {$at + 1}]]]
  lappend lines "set ::port_reference($clock) {$pin}"
  puts "reference $clock: $pin"
}
set handle [open $output w]
puts $handle [join $lines \n]
close $handle
puts "PASS port reference $mode $corner"
