# usage: tclsh flow/pin_table.tcl OUTPUT.rst LEVEL LEF [LEVEL LEF ...] [-revision NAME LEVEL LEF [LEVEL LEF ...]]
set usage "usage: tclsh flow/pin_table.tcl OUTPUT.rst LEVEL LEF \[LEVEL LEF ...\] \[-revision NAME LEVEL LEF \[LEVEL LEF ...\]\]"
set output [lindex $argv 0]
set views {}
set revisions {}
set revision ""
for {set index 1} {$index < [llength $argv]} {incr index} {
  set word [lindex $argv $index]
  if {$word eq "-revision"} {
    incr index
    set revision [lindex $argv $index]
    if {$revision eq "" || [dict exists $revisions $revision]} { puts stderr $usage; exit 2 }
    dict set revisions $revision {}
    continue
  }
  if {$revision eq ""} { lappend views $word } else { dict lappend revisions $revision $word }
}
if {$output eq "" || [llength $views] == 0 || [llength $views] % 2} {
  puts stderr $usage
  exit 2
}
dict for {revision pairs} $revisions {
  if {[llength $pairs] == 0 || [llength $pairs] % 2} { puts stderr $usage; exit 2 }
  foreach {level lef} $pairs {
    if {![dict exists $views $level]} {
      puts stderr "revision $revision names $level, which has no base view"
      exit 2
    }
  }
}

# LEF PINS
# Each signal pin's direction, layer and the centre of its first shape.
proc read_pins {lef} {
  set handle [open $lef]
  set pins {}
  set pin ""
  set width 0
  set height 0
  while {[gets $handle line] >= 0} {
    set line [string trim $line]
    if {[regexp {^MACRO\s+(\S+)} $line -> name]} { set macro $name }
    if {[regexp {^SIZE\s+(\S+)\s+BY\s+(\S+)} $line -> width height]} { continue }
    if {[regexp {^PIN\s+(\S+)} $line -> pin]} {
      set direction ""
      set layer ""
      set use SIGNAL
      continue
    }
    if {$pin eq ""} { continue }
    regexp {^DIRECTION\s+(\S+)} $line -> direction
    regexp {^USE\s+(\S+)} $line -> use
    if {[regexp {^LAYER\s+(\S+)} $line -> found] && $layer eq ""} { set layer $found }
    if {[regexp {^RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x1 y1 x2 y2] && ![dict exists $pins $pin]} {
      if {$use eq "SIGNAL" || $use eq "CLOCK"} {
        dict set pins $pin [list $direction $layer [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]]
      }
    }
    if {$line eq "END $pin"} { set pin "" }
  }
  close $handle
  if {[dict size $pins] == 0} {
    puts stderr "no signal pins in $lef"
    exit 1
  }
  return [list $macro $width $height $pins]
}

# EDGE OF A PIN
proc edge {x y width height} {
  set distances [list [expr {$height - $y}] north $y south [expr {$width - $x}] east $x west]
  set best ""
  foreach {distance side} $distances {
    if {$best eq "" || $distance < $best} {
      set best $distance
      set found $side
    }
  }
  return $found
}

# BUSES
# Bits of one port are gathered, and each bus is given by where its lowest and highest bits
# stand along the edge and the pitch between neighbouring bits.
proc buses {pins width height} {
  set groups {}
  dict for {pin entry} $pins {
    lassign $entry direction layer x y
    if {[regexp {^(.*)\[([0-9]+)\]$} $pin -> base bit]} {} else { set base $pin; set bit 0 }
    set side [edge $x $y $width $height]
    set along [expr {$side in {north south} ? $x : $y}]
    dict lappend groups $base [list $bit $direction $layer $side $along]
  }
  set rows {}
  dict for {base bits} $groups {
    set bits [lsort -integer -index 0 $bits]
    set layers [lsort -unique [lmap bit $bits {lindex $bit 2}]]
    set sides [lsort -unique [lmap bit $bits {lindex $bit 3}]]
    set positions [lmap bit $bits {lindex $bit 4}]
    set first [lindex $positions 0]
    set last [lindex $positions end]
    set sorted [lsort -real $positions]
    set low [lindex $sorted 0]
    set high [lindex $sorted end]
    if {[llength $bits] == 1} {
      set order "single"
    } elseif {$positions eq $sorted} {
      set order "rising"
    } elseif {$positions eq [lreverse $sorted]} {
      set order "falling"
    } else {
      set order "mixed"
    }
    lappend rows [list $low $base [llength $bits] [lindex $bits 0 1] [join $layers /] [join $sides /] \
      [format %.3f $low] [format %.3f $high] [format %.3f $first] $order]
  }
  return [lsort -real -index 0 $rows]
}

# WHOLE PINS
# Every pin, signal and supply, as its direction, use and the sorted list of its shapes, with the
# macro's size. Two views keep their pins when these are equal.
proc read_shapes {lef} {
  set handle [open $lef]
  set pins {}
  set size ""
  set pin ""
  while {[gets $handle line] >= 0} {
    set line [string trim $line]
    if {[regexp {^SIZE\s+(\S+)\s+BY\s+(\S+)} $line -> width height]} { set size [list $width $height] }
    if {$pin eq ""} {
      if {[regexp {^PIN\s+(\S+)} $line -> pin]} {
        set direction ""
        set use ""
        set layer ""
        set shapes {}
      }
      continue
    }
    if {$line eq "END $pin"} {
      dict set pins $pin [list $direction $use [lsort $shapes]]
      set pin ""
      continue
    }
    regexp {^DIRECTION\s+(\S+)} $line -> direction
    regexp {^USE\s+(\S+)} $line -> use
    regexp {^LAYER\s+(\S+)} $line -> layer
    if {[regexp {^(RECT|POLYGON)\s+([^;]*)} $line -> kind points]} {
      lappend shapes [concat $layer $kind [lmap value $points { format %.4f $value }]]
    }
  }
  close $handle
  if {[dict size $pins] == 0} {
    puts stderr "no pins in $lef"
    exit 1
  }
  return [list $size $pins]
}

proc compare_views {level revision base_lef lef} {
  lassign [read_shapes $base_lef] base_size base_pins
  lassign [read_shapes $lef] size pins
  set faults {}
  if {$size ne $base_size} { lappend faults "outline $size, base $base_size" }
  dict for {pin entry} $base_pins {
    if {![dict exists $pins $pin]} {
      lappend faults "pin $pin is missing"
    } elseif {[dict get $pins $pin] ne $entry} {
      lappend faults "pin $pin differs: [dict get $pins $pin], base $entry"
    }
  }
  dict for {pin entry} $pins {
    if {![dict exists $base_pins $pin]} { lappend faults "pin $pin is new" }
  }
  foreach fault $faults { puts stderr "$level $revision: $fault" }
  set signal 0
  dict for {pin entry} $pins {
    if {[lindex $entry 1] ni {POWER GROUND}} { incr signal }
  }
  return [list [llength $faults] $size [dict size $pins] $signal]
}

# Each revision is read against the base before anything is written.
set compared {}
set failed 0
dict for {revision pairs} $revisions {
  foreach {level lef} $pairs {
    set result [compare_views $level $revision [dict get $views $level] $lef]
    if {[lindex $result 0] > 0} { set failed 1 }
    lappend compared [concat $level $revision $result]
  }
}
if {$failed} { exit 1 }

# TABLE
set handle [open $output w]
puts $handle "Partition pins"
puts $handle "=============="
puts $handle ""
puts $handle "Generated by flow/pin_table.tcl from the partitions' LEF views (make pin-table); do not edit."
puts $handle ""
puts $handle "Each row is one port, in order along its edge. Positions are in um from the block's"
puts $handle "lower-left corner, along the edge. A rising bus has bit 0 nearest that corner. A mixed"
puts $handle "one has its bits out of order, as the pin placer set them to shorten the block's own"
puts $handle "wires. The CSV file of each partition beside this one gives every bit's position."
foreach {level lef} $views {
  lassign [read_pins $lef] macro width height pins

  set csv [open [file join [file dirname $output] partition_pins_$level.csv] w]
  puts $csv "pin,direction,layer,edge,position_um"
  foreach pin [lsort -dictionary [dict keys $pins]] {
    lassign [dict get $pins $pin] direction layer x y
    set side [edge $x $y $width $height]
    puts $csv [format "%s,%s,%s,%s,%.3f" $pin [string tolower $direction] $layer $side \
      [expr {$side in {north south} ? $x : $y}]]
  }
  close $csv
  set title "``$level`` ($width by $height um, [dict size $pins] signal pins)"
  puts $handle ""
  puts $handle $title
  puts $handle [string repeat - [string length $title]]
  puts $handle ""
  puts $handle ".. list-table::"
  puts $handle "   :header-rows: 1"
  puts $handle ""
  foreach column {port bits direction layer edge from to "bit 0 at" order} {
    puts $handle "   [expr {$column eq "port" ? "*" : " "}] - $column"
  }
  foreach row [buses $pins $width $height] {
    lassign $row -> base count direction layer side low high first order
    puts $handle "   * - ``$base``"
    foreach value [list $count [string tolower $direction] $layer $side $low $high $first $order] {
      puts $handle "     - $value"
    }
  }
}
if {[llength $compared]} {
  puts $handle ""
  puts $handle "Revisions"
  puts $handle "---------"
  puts $handle ""
  puts $handle "Each revision's LEF view of a partition is read against the base view above: the outline"
  puts $handle "and every pin, signal and supply, with its direction, use, layers and shapes. The"
  puts $handle "generator stops and writes nothing when one of them differs."
  puts $handle ""
  puts $handle ".. list-table::"
  puts $handle "   :header-rows: 1"
  puts $handle ""
  foreach column {partition revision "outline (um)" pins "signal pins" "against the base"} {
    puts $handle "   [expr {$column eq "partition" ? "*" : " "}] - $column"
  }
  foreach row $compared {
    lassign $row level revision faults size count signal
    puts $handle "   * - ``$level``"
    foreach value [list "``$revision``" "[lindex $size 0] by [lindex $size 1]" $count $signal "every pin and the outline equal"] {
      puts $handle "     - $value"
    }
  }
}
close $handle
