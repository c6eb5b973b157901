lassign $argv case netlist members record output
if {[llength $argv] != 5} {
  puts stderr "usage: scan_fault.tcl CASE NETLIST MEMBERS RECORD OUTPUT"
  exit 2
}

# CASE
# A case sets the line that the check must print (expect) and its faults. A flop
# is named by its chain and its position from scan_in (1 is the first):
#   swap CHAIN POSITION CHAIN POSITION  the two flops trade their SI nets
#   cut CHAIN POSITION                  the flop's SI is left open
#   cut_enable CHAIN POSITION           the flop's SE is left open
#   skip CHAIN POSITION                 the next flop takes this flop's SI net,
#                                       and this flop's SI is tied low
#   invert CHAIN POSITION               an inverter is put in front of the flop's SI
#   swap_block INSTANCE BIT BIT         two bits of a block's scan_in trade their nets
#   gate_enable INSTANCE                the clock gate's SE is tied low
#   recount CHAIN COUNT                 the scan record gives the chain COUNT flops
# With traced set to 1 the chains are traced on the spoiled copy and record as well.
set traced 0
source $case
foreach name {expect faults} {
  if {![info exists $name]} {
    puts stderr "$case does not set $name"
    exit 2
  }
}

set position [dict create]
set file [open $members]
while {[gets $file line] >= 0} {
  lassign $line chain place inst
  if {[llength $line] == 3} { dict set position $chain $place $inst }
}
close $file

proc flop {chain place} {
  if {![dict exists $::position $chain $place]} {
    puts stderr "chain $chain has no flop of this level at position $place"
    exit 2
  }
  return [dict get $::position $chain $place]
}

# NETLIST
set file [open $netlist]
set text [read $file]
close $file

proc scan_input {inst {pin SI}} {
  set start [string first " $inst (" $::text]
  if {$start < 0} { set start [string first " $inst  (" $::text] }
  if {$start < 0} {
    puts stderr "no instance $inst in $::netlist"
    exit 2
  }
  set end [string first ";" $::text $start]
  set statement [string range $::text $start $end]
  if {![regexp -indices "\\.$pin\\((\[^()\]*)\\)" $statement -> range]} {
    puts stderr "$inst has no $pin pin"
    exit 2
  }
  lassign $range first last
  return [list [expr {$start + $first}] [expr {$start + $last}]]
}

set file [open $record]
set record_lines [split [read -nonewline $file] \n]
close $file

set edits [dict create]
set inverters {}
foreach fault $faults {
  switch [lindex $fault 0] {
    swap {
      lassign $fault - chain_a place_a chain_b place_b
      set a [flop $chain_a $place_a]
      set b [flop $chain_b $place_b]
      lassign [scan_input $a] a_first a_last
      lassign [scan_input $b] b_first b_last
      dict set edits $a_first [list $a_last [string range $text $b_first $b_last]]
      dict set edits $b_first [list $b_last [string range $text $a_first $a_last]]
    }
    cut {
      lassign $fault - chain place
      lassign [scan_input [flop $chain $place]] first last
      dict set edits $first [list $last ""]
    }
    cut_enable {
      lassign $fault - chain place
      lassign [scan_input [flop $chain $place] SE] first last
      dict set edits $first [list $last ""]
    }
    skip {
      lassign $fault - chain place
      lassign [scan_input [flop $chain $place]] first last
      lassign [scan_input [flop $chain [expr {$place + 1}]]] next_first next_last
      dict set edits $first [list $last "1'b0"]
      dict set edits $next_first [list $next_last [string range $text $first $last]]
    }
    invert {
      lassign $fault - chain place
      lassign [scan_input [flop $chain $place]] first last
      set net scan_fault_inverted_[llength $inverters]
      lappend inverters [list $net [string range $text $first $last]]
      dict set edits $first [list $last $net]
    }
    swap_block {
      lassign $fault - inst bit_a bit_b
      lassign [scan_input $inst scan_in] first last
      set bus [string range $text $first $last]
      if {![regexp {^\{(.*)\}$} [string trim $bus] -> items]} {
        puts stderr "$inst has no concatenation on scan_in"
        exit 2
      }
      set nets [lmap item [split $items ,] { string trim $item }]
      set count [llength $nets]
      foreach bit [list $bit_a $bit_b] {
        if {$bit < 0 || $bit >= $count} {
          puts stderr "$inst has no scan_in\[$bit\]"
          exit 2
        }
      }
      set a [expr {$count - 1 - $bit_a}]
      set b [expr {$count - 1 - $bit_b}]
      set net_a [lindex $nets $a]
      lset nets $a [lindex $nets $b]
      lset nets $b $net_a
      dict set edits $first [list $last "\{[join $nets ",\n    "]\}"]
    }
    gate_enable {
      lassign $fault - inst
      lassign [scan_input $inst SE] first last
      dict set edits $first [list $last "1'b0"]
    }
    recount {
      lassign $fault - chain count
      set index [lsearch -regexp $record_lines "^scan: chain $chain on \\S+, \[0-9\]+ flops\$"]
      if {$index < 0} {
        puts stderr "the scan record $record has no chain $chain"
        exit 2
      }
      lset record_lines $index [regsub {[0-9]+ flops$} [lindex $record_lines $index] "$count flops"]
    }
    default {
      puts stderr "$case: unknown fault '$fault'"
      exit 2
    }
  }
}

# Added inverters are declared after the port list and placed before the end of the module.
if {[llength $inverters]} {
  set header [string first ");" $text [string first "module " $text]]
  set tail [string last "endmodule" $text]
  if {$header < 0 || $tail < $header} {
    puts stderr "cannot find the module's port list and end in $netlist"
    exit 2
  }
  set declarations ");"
  set cells ""
  foreach inverter $inverters {
    lassign $inverter net source
    append declarations "\n wire $net;"
    append cells " INVx1_ASAP7_75t_R ${net}_cell (.A($source),\n    .Y($net));\n"
  }
  dict set edits $header [list [expr {$header + 1}] $declarations]
  dict set edits $tail [list [expr {$tail + 8}] "${cells}endmodule"]
}

# Edits go in from the end of the text, so earlier offsets stay valid.
foreach first [lsort -integer -decreasing [dict keys $edits]] {
  lassign [dict get $edits $first] last replacement
  set text [string replace $text $first $last $replacement]
}

file mkdir $output
set file [open $output/netlist.v w]
puts -nonewline $file $text
close $file
set file [open $output/expect w]
puts $file $expect
close $file
set file [open $output/traced w]
puts $file $traced
close $file
set file [open $output/record.log w]
puts $file [join $record_lines \n]
close $file
puts "[llength $faults] faults from $case in $output/netlist.v"
