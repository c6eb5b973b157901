# usage: tclsh checks/flow_gate.tcl LEVEL STAGE LOG [PENDING]
lassign $argv level stage log pending
if {$pending eq ""} { set pending signoff/pending }

# PENDING ROWS
set listed [dict create]
if {[file exists $pending]} {
  set handle [open $pending]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*([^\s#]+)\s+(.+)$} $line -> key reason]} { dict set listed $key $reason }
  }
  close $handle
}

# FIGURES
if {![file readable $log]} {
  puts "FAIL $level $stage: no log $log"
  exit 2
}
set handle [open $log]
set text [read $handle]
close $handle

set figures [dict create]
# Later stages report each corner after each step; the stage's own last report counts, at its
# worst corner.
proc worst_of {text stage check} {
  set worst ""
  foreach {all corner value} [regexp -all -inline -line "^$stage: (\\S+) $check worst slack (-?\[0-9.e+-\]+)" $text] {
    if {$worst eq "" || $value < $worst} { set worst $value }
  }
  return $worst
}
set setup [worst_of $text $stage setup]
if {$setup eq "" && ![regexp -line {^worst slack max (-?[0-9.]+)} $text -> setup]} {
  puts "FAIL $level $stage: the log has no setup slack"
  exit 2
}
dict set figures setup $setup
# Hold is judged once the clock tree is built.
if {$stage ne "place"} {
  set hold [worst_of $text $stage hold]
  if {$hold eq ""} {
    puts "FAIL $level $stage: the log has no hold slack"
    exit 2
  }
  dict set figures hold $hold
}
if {$stage in {route repair finish}} {
  if {![regexp -line {^\S+: ([0-9]+) markers in DRC} $text -> violations]} {
    puts "FAIL $level $stage: the log has no count of router markers"
    exit 2
  }
  dict set figures drc $violations
}

# VERDICT
set misses 0
dict for {name value} $figures {
  set key flow_${level}_$name
  set missed [expr {$name eq "drc" ? $value > 0 : $value < 0}]
  if {!$missed} {
    puts "pass $level $stage $name $value"
  } elseif {[dict exists $listed $key]} {
    puts "open $level $stage $name $value (pending: [dict get $listed $key])"
  } else {
    puts "FAIL $level $stage $name $value, not listed as $key in $pending"
    incr misses
  }
}
exit [expr {$misses ? 1 : 0}]
