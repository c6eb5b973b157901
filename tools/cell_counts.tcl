set slvt_limit 0.35
set scan_twins {DFFHQNx* DFFLQNx*}

# Reads report_cell_usage, writes the level's counts and fails on a flop without a scan twin
# or an SLVT share over the limit.
proc summarize_cells {usage_file summary_file} {
  set cells 0
  set flops 0
  set clock_gates 0
  set slvt 0
  set cell_area 0.0
  set macros 0
  set macro_area 0.0
  set faults {}

  set channel [open $usage_file]
  foreach line [split [read $channel] \n] {
    if {![regexp {^\s*(\d+)\s+([0-9.]+|-)\s+(\S+)\s*$} $line -> count area name]} continue
    if {$name in {cells ports}} continue
    if {$area eq "-"} { set area 0.0 }
    if {![regexp {^(\w+?)_ASAP7_75t_(R|L|SL)$} $name -> base vt]} {
      incr macros $count
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    incr cells $count
    set cell_area [expr {$cell_area + $area}]
    if {$vt eq "SL"} { incr slvt $count }
    if {[string match ICG* $base]} {
      incr clock_gates $count
    } elseif {[regexp {^(DFF|SDF|DH|DL|ASYNC)} $base]} {
      incr flops $count
      set twin 0
      foreach pattern $::scan_twins { if {[string match $pattern $base]} { set twin 1 } }
      if {!$twin} { lappend faults "$count $name have no scan twin" }
    }
  }
  close $channel

  if {$cells == 0} { lappend faults "no standard cell found in $usage_file" }
  set share [expr {$cells ? double($slvt) / $cells : 0.0}]
  if {$share > $::slvt_limit} {
    lappend faults [format "SLVT share %.3f is over %.2f" $share $::slvt_limit]
  }

  set channel [open $summary_file w]
  puts $channel "cells $cells"
  puts $channel "flops $flops"
  puts $channel "clock_gates $clock_gates"
  puts $channel "slvt_cells $slvt"
  puts $channel [format "slvt_share %.3f" $share]
  puts $channel [format "cell_area_um2 %.1f" $cell_area]
  puts $channel "macros $macros"
  puts $channel [format "macro_area_um2 %.1f" $macro_area]
  close $channel

  if {[llength $faults]} { error "cell counts: [join $faults {; }]" }
}

if {[info script] eq $::argv0} {
  summarize_cells {*}$argv
}
