# usage: tclsh checks/vt_share.tcl LEVEL NETLIST [LIMIT_PERCENT]
lassign $argv level netlist limit
if {$limit eq ""} { set limit 35.0 }
if {![file readable $netlist]} {
  puts "FAIL $level: no netlist $netlist"
  exit 2
}

# COUNT
# Fill, decap and tap cells are physical only, so they are left out of the share.
set handle [open $netlist]
set cells 0
set slvt 0
while {[gets $handle line] >= 0} {
  if {![regexp {^\s*([A-Za-z0-9_]+)_ASAP7_75t_([A-Z]+)\s} $line -> cell flavour]} { continue }
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $cell]} { continue }
  incr cells
  if {$flavour eq "SL"} { incr slvt }
}
close $handle
if {$cells == 0} {
  puts "FAIL $level: no kit cell in $netlist"
  exit 2
}

# VERDICT
set share [expr {100.0 * $slvt / $cells}]
set verdict [expr {$share <= $limit ? "PASS" : "FAIL"}]
puts [format "%s %s: SLVT %d of %d cells, %.1f%% (at most %.1f%%)" $verdict $level $slvt $cells $share $limit]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
