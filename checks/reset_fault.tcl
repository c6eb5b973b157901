lassign $argv case netlist output
if {[llength $argv] != 3} {
  puts stderr "usage: reset_fault.tcl CASE NETLIST OUTPUT"
  exit 2
}

# CASE
# A case sets the line that the check must print (expect), the bench's plusargs and
# optionally its faults:
#   hold PORT  the flop that drives the output PORT, through buffers and inverters,
#              takes its own QN as D, so that no reset reaches it
set faults {}
source $case
foreach name {expect plusargs} {
  if {![info exists $name]} {
    puts stderr "$case does not set $name"
    exit 2
  }
}

file mkdir $output
set file [open $output/expect w]
puts $file $expect
close $file
set file [open $output/plusargs w]
puts $file $plusargs
close $file
if {[llength $faults] == 0} {
  puts "no netlist faults in $case"
  exit 0
}

# NETLIST
set file [open $netlist]
set text [read $file]
close $file

# The statement that drives a net on one of its output pins, with its span and master.
proc driver {net} {
  foreach pin {Y QN} {
    set at [string first ".$pin\($net\)" $::text]
    if {$at < 0} { continue }
    if {[string first ".$pin\($net\)" $::text [expr {$at + 1}]] >= 0} {
      puts stderr "$net has more than one driver on $pin"
      exit 2
    }
    set first [expr {[string last ";" $::text $at] + 1}]
    set last [string first ";" $::text $at]
    set statement [string range $::text $first $last]
    regexp {^\s*(\S+)} $statement -> master
    return [list $master $first $last $statement]
  }
  return {}
}

proc pin_span {first statement pin} {
  if {![regexp -indices "\\.$pin\\((\[^()\]*)\\)" $statement -> range]} {
    puts stderr "no $pin pin in '[string range [string trim $statement] 0 80]'"
    exit 2
  }
  lassign $range start end
  return [list [expr {$first + $start}] [expr {$first + $end}]]
}

set edits {}
foreach fault $faults {
  switch [lindex $fault 0] {
    hold {
      set port [lindex $fault 1]
      set net $port
      set flop {}
      for {set depth 0} {$depth < 16} {incr depth} {
        set found [driver $net]
        if {$found eq ""} { break }
        lassign $found master first last statement
        if {[regexp {^SDF} $master]} {
          set flop $found
          break
        }
        if {![regexp {^(BUF|HB|INV)} $master]} { break }
        lassign [pin_span $first $statement A] start end
        set net [string range $text $start $end]
      }
      if {$flop eq ""} {
        puts stderr "$port is not driven by a scan flop through buffers and inverters"
        exit 2
      }
      lassign $flop master first last statement
      lassign [pin_span $first $statement QN] start end
      set state [string range $text $start $end]
      lappend edits [concat [pin_span $first $statement D] [list $state]]
      regexp {^\s*\S+\s+(\S+)} $statement -> name
      puts "hold $port: $name ($master) takes its QN $state as D"
    }
    default {
      puts stderr "$case: unknown fault '$fault'"
      exit 2
    }
  }
}

# Edits go in from the end of the text, so earlier offsets stay valid.
foreach edit [lsort -integer -decreasing -index 0 $edits] {
  lassign $edit start end replacement
  set text [string replace $text $start $end $replacement]
}
set file [open $output/netlist.v w]
puts -nonewline $file $text
close $file
