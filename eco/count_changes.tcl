proc dump {input output} {
  read_db $input
  set block [ord::get_db_block]
  if {[info exists ::env(FAULT)] && $::env(FAULT) ne ""} { spoil $block $::env(FAULT) }
  set file [open $output w]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set kind [string tolower [$master getType]]
    if {[$master isFiller] || [regexp {^(FILLER|DECAP)} [$master getName]]} { set kind fill }
    lassign [$inst getLocation] x y
    puts $file [list inst [$inst getName] [$master getName] $x $y [$inst getOrient] [$inst getPlacementStatus] $kind]
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} { continue }
    set drivers {}
    set sinks {}
    foreach iterm [$net getITerms] {
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      if {[$iterm isOutputSignal]} { lappend drivers $name } else { lappend sinks $name }
    }
    foreach bterm [$net getBTerms] { lappend drivers [$bterm getName] }
    puts $file [list clock [$net getName] [lsort $drivers] [lsort $sinks]]
  }
  foreach bterm [$block getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    puts $file [list pin [$bterm getName] [lsort $shapes]]
  }
  close $file
}

# FAULT CASES
# Each spoils a copy in memory: too many added cells, too many moved cells, a moved clock
# buffer, a moved pin, a moved macro.
proc spoil {block fault} {
  set db [ord::get_db]
  switch $fault {
    added {
      set master [$db findMaster BUFx2_ASAP7_75t_R]
      for {set index 0} {$index < 401} {incr index} {
        set inst [odb::dbInst_create $block $master "count_fault_$index"]
        $inst setLocation 0 0
        $inst setPlacementStatus PLACED
      }
    }
    moved {
      set count 0
      foreach inst [$block getInsts] {
        if {$count == 801} { break }
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || [$master isFiller] || [$inst getPlacementStatus] ne "PLACED"} { continue }
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + 54}] $y
        incr count
      }
    }
    clock {
      foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} { continue }
        foreach iterm [$net getITerms] {
          if {![$iterm isOutputSignal]} { continue }
          set inst [$iterm getInst]
          lassign [$inst getLocation] x y
          $inst setLocation [expr {$x + 54}] $y
          return
        }
      }
      error "count fault: no clock buffer to move"
    }
    pin {
      set bpin [lindex [[lindex [$block getBTerms] 0] getBPins] 0]
      set box [lindex [$bpin getBoxes] 0]
      set layer [$box getTechLayer]
      set x [$box xMin]
      set y [$box yMin]
      set width [expr {[$box xMax] - $x}]
      set height [expr {[$box yMax] - $y}]
      odb::dbBox_destroy $box
      odb::dbBox_create $bpin $layer [expr {$x + 288}] $y [expr {$x + 288 + $width}] [expr {$y + $height}]
    }
    macro {
      foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "BLOCK"} {
          lassign [$inst getLocation] x y
          $inst setPlacementStatus PLACED
          $inst setLocation [expr {$x + 96}] $y
          return
        }
      }
      error "count fault: no macro to move"
    }
    default { error "count fault: no case $fault" }
  }
}

# COMPARISON
proc read_list {path} {
  set insts [dict create]
  set clocks [dict create]
  set pins [dict create]
  set file [open $path]
  while {[gets $file line] >= 0} {
    switch [lindex $line 0] {
      inst { dict set insts [lindex $line 1] [lrange $line 2 end] }
      clock { dict set clocks [lindex $line 1] [lrange $line 2 end] }
      pin { dict set pins [lindex $line 1] [lindex $line 2] }
      default { error "count: cannot read the line $line of $path" }
    }
  }
  close $file
  if {[dict size $insts] == 0} { error "count: $path lists no cell" }
  return [list $insts $clocks $pins]
}

proc compare {base_path eco_path limit_added limit_moved} {
  lassign [read_list $base_path] base base_clocks base_pins
  lassign [read_list $eco_path] eco eco_clocks eco_pins
  set failures {}

  # CELLS
  # Fill comes and goes with every placement and is not counted. A cell that changed its master
  # and its place counts once, as resized.
  set added {}
  set removed {}
  set resized {}
  set moved {}
  dict for {name facts} $eco {
    lassign $facts master x y orient status kind
    if {$kind eq "fill"} { continue }
    if {![dict exists $base $name]} { lappend added $name; continue }
    lassign [dict get $base $name] base_master base_x base_y base_orient
    if {$master ne $base_master} {
      lappend resized $name
    } elseif {$x != $base_x || $y != $base_y || $orient ne $base_orient} {
      lappend moved $name
    }
  }
  dict for {name facts} $base {
    if {[lindex $facts 5] ne "fill" && ![dict exists $eco $name]} { lappend removed $name }
  }
  set total [expr {[llength $removed] + [llength $resized] + [llength $moved]}]
  puts "count: [llength $added] added, [llength $removed] removed, [llength $resized] resized,\
    [llength $moved] moved, $total moved in all"
  if {[llength $added] > $limit_added} { lappend failures "[llength $added] cells added, over $limit_added" }
  if {$total > $limit_moved} { lappend failures "$total cells moved in all, over $limit_moved" }

  # MACROS
  dict for {name facts} $base {
    if {[lindex $facts 5] ne "block"} { continue }
    if {![dict exists $eco $name] || [lrange [dict get $eco $name] 0 3] ne [lrange $facts 0 3]} {
      lappend failures "macro $name changed"
    }
  }

  # CLOCK TREE
  # Every clock net and its driver stay, every base sink stays on its net, and a new sink must be
  # a new cell. A cell that drives a clock net keeps its master and place.
  set tree {}
  dict for {name facts} $base_clocks {
    foreach driver [lindex $facts 0] { lappend tree [lindex [split $driver /] 0] }
  }
  dict for {name facts} $eco_clocks {
    foreach driver [lindex $facts 0] { lappend tree [lindex [split $driver /] 0] }
  }
  foreach cell [lsort -unique $tree] {
    if {![dict exists $base $cell] && ![dict exists $eco $cell]} { continue }
    if {![dict exists $base $cell]} { lappend failures "clock-tree cell $cell added"; continue }
    if {![dict exists $eco $cell]} { lappend failures "clock-tree cell $cell removed"; continue }
    if {[lrange [dict get $eco $cell] 0 3] ne [lrange [dict get $base $cell] 0 3]} {
      lappend failures "clock-tree cell $cell changed"
    }
  }
  set sinks 0
  dict for {name facts} $eco_clocks {
    if {![dict exists $base_clocks $name]} { lappend failures "clock net $name added"; continue }
    lassign [dict get $base_clocks $name] base_drivers base_sinks
    lassign $facts drivers eco_sinks
    if {$drivers ne $base_drivers} { lappend failures "clock net $name has another driver" }
    foreach sink $base_sinks {
      if {$sink ni $eco_sinks} { lappend failures "clock net $name lost $sink" }
    }
    foreach sink $eco_sinks {
      if {$sink in $base_sinks} { continue }
      if {[dict exists $base [lindex [split $sink /] 0]]} {
        lappend failures "clock net $name took the base cell's pin $sink"
      } else {
        incr sinks
        puts "count: new sink $sink on the clock net $name"
      }
    }
  }
  dict for {name facts} $base_clocks {
    if {![dict exists $eco_clocks $name]} { lappend failures "clock net $name removed" }
  }

  # PINS
  if {[dict keys $base_pins] ne [dict keys $eco_pins]} { lappend failures "the ports differ" }
  dict for {name shapes} $base_pins {
    if {[dict exists $eco_pins $name] && [dict get $eco_pins $name] ne $shapes} { lappend failures "pin $name changed" }
  }

  foreach failure $failures { puts "FAIL count: $failure" }
  if {[llength $failures]} { exit 1 }
  puts "PASS count: [llength $added] added, $total moved, [dict size $eco_clocks] clock nets and\
    [dict size $eco_pins] pins kept, $sinks new clock sinks"
}

# USES
# In the layout tool, with INPUT and OUTPUT set, the script lists one database, spoiled first for
# the fault case that FAULT names. In tclsh it compares two such lists against the two limits.
if {[info exists ::env(INPUT)] && [info exists ::env(OUTPUT)]} {
  dump $::env(INPUT) $::env(OUTPUT)
} elseif {[llength $argv] == 4} {
  compare {*}$argv
} else {
  puts "usage: count_changes.tcl BASE_LIST ECO_LIST ADDED MOVED, or INPUT and OUTPUT set in the layout tool"
  exit 2
}
