set check_dir [file dirname [file normalize [info script]]]
set flow_dir [file join [file dirname $check_dir] flow]
if {[info exists ::env(FLOW_DIR)]} { set flow_dir $::env(FLOW_DIR) }
set violations 0
set figures {}

proc violation {message} {
  puts "FAIL $::level: $message"
  incr ::violations
}

# An input that is missing or unreadable ends the check at once, as a failure.
proc give_up {message} {
  puts "FAIL $::level: $message"
  puts "$::level: not checked, input missing or unreadable"
  exit 2
}

proc um {value} { format %.3f [expr {double($value) / $::dbu}] }

proc few {names} {
  set text [join [lrange $names 0 4] ", "]
  if {[llength $names] > 5} { append text ", ... ([llength $names] in all)" }
  return $text
}

proc rect {box} { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {min($ax1, $bx1) > max($ax0, $bx0) && min($ay1, $by1) > max($ay0, $by0)}
}

proc polygon_points {polygon} {
  set vector [$polygon getPoints]
  set points {}
  for {set i 0} {$i < [$vector size]} {incr i} {
    set point [$vector get $i]
    lappend points [list [$point getX] [$point getY]]
  }
  if {[llength $points] > 1 && [lindex $points 0] eq [lindex $points end]} {
    set points [lrange $points 0 end-1]
  }
  return $points
}

proc edges {points} {
  set edges {}
  foreach a $points b [concat [lrange $points 1 end] [lrange $points 0 0]] {
    lappend edges [concat $a $b]
  }
  return $edges
}

# Inclusive of the boundary.
proc inside {points x y} {
  set in 0
  foreach edge [edges $points] {
    lassign $edge x0 y0 x1 y1
    if {$x >= min($x0, $x1) && $x <= max($x0, $x1) && $y >= min($y0, $y1) && $y <= max($y0, $y1)
        && ($x1 - $x0) * ($y - $y0) == ($y1 - $y0) * ($x - $x0)} {
      return 1
    }
    if {($y0 > $y) != ($y1 > $y) && $x < $x0 + double($y - $y0) * ($x1 - $x0) / ($y1 - $y0)} {
      set in [expr {!$in}]
    }
  }
  return $in
}

proc area {points} {
  set sum 0.0
  foreach edge [edges $points] {
    lassign $edge x0 y0 x1 y1
    set sum [expr {$sum + double($x0) * $y1 - double($x1) * $y0}]
  }
  return [expr {$sum / 2.0}]
}

# Each vertex of a rectilinear outline moves inwards by the margin along
# both of its edges.
proc inset {points margin} {
  set sign [expr {[area $points] > 0 ? 1 : -1}]
  set count [llength $points]
  set result {}
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $points [expr {($i - 1 + $count) % $count}]] px py
    lassign [lindex $points $i] x y
    lassign [lindex $points [expr {($i + 1) % $count}]] nx ny
    set nx_in 0.0
    set ny_in 0.0
    foreach {dx dy} [list [expr {$x - $px}] [expr {$y - $py}] [expr {$nx - $x}] [expr {$ny - $y}]] {
      set length [expr {hypot($dx, $dy)}]
      set nx_in [expr {$nx_in - $sign * $dy / $length}]
      set ny_in [expr {$ny_in + $sign * $dx / $length}]
    }
    lappend result [list [expr {round($x + $margin * $nx_in)}] [expr {round($y + $margin * $ny_in)}]]
  }
  return $result
}

# The side of a macro that holds its signal pins.
proc pin_side {inst} {
  lassign [rect [$inst getBBox]] x0 y0 x1 y1
  set sides {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} { continue }
    if {[$iterm getNet] eq "NULL"} { continue }
    lassign [rect [$iterm getBBox]] px0 py0 px1 py1
    set distance [dict create west [expr {$px0 - $x0}] east [expr {$x1 - $px1}] \
      south [expr {$py0 - $y0}] north [expr {$y1 - $py1}]]
    set nearest [lindex [lsort -stride 2 -index 1 -integer $distance] 0]
    dict incr sides $nearest
  }
  if {[dict size $sides] != 1} { return "mixed ($sides)" }
  return [lindex [dict keys $sides] 0]
}

# INPUTS
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "unknown"}]
foreach name {LEVEL FLOORPLAN_DEF PLACE_DEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { give_up "environment variable $name is not set" }
}
source $check_dir/targets.tcl
if {![dict exists $targets $level]} { give_up "no targets for level $level" }
set target [dict get $targets $level]

# The level's own settings, as the flow reads them.
if {![info exists ::env(BUILD)]} { set ::env(BUILD) [file dirname $::env(FLOORPLAN_DEF)] }
set level_lefs {}
set level_libs {}
source $flow_dir/common.tcl
source $flow_dir/$level.tcl

foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs $level_lefs] {
  if {![file readable $lef]} { give_up "cannot read $lef" }
  if {[catch {read_lef $lef} message]} { give_up "cannot read $lef: $message" }
}

proc read_layout {def} {
  if {![file readable $def]} { give_up "cannot read $def" }
  set chip [[ord::get_db] getChip]
  if {$chip ne "NULL"} { odb::dbChip_destroy $chip }
  if {[catch {read_def $def} message]} { give_up "cannot read $def: $message" }
  set block [ord::get_db_block]
  if {$block eq "NULL" || [$block getName] ne $::level} { give_up "$def does not hold $::level" }
  if {[llength [$block getInsts]] == 0 || [llength [$block getBTerms]] == 0} { give_up "$def holds no cells or no pins" }
  return $block
}

set block [read_layout $::env(FLOORPLAN_DEF)]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set grid [$tech getManufacturingGrid]
set die [polygon_points [$block getDieAreaPolygon]]
set core [inset $die [expr {round($core_margin * $dbu)}]]
lassign [rect [$block getDieArea]] die_x0 die_y0 die_x1 die_y1

# UTILIZATION
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_SPACER}} { continue }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $cell_area / abs([area $core])}]
set wanted [dict get $target utilization]
if {[llength $wanted]} {
  lassign $wanted goal tolerance
  if {abs($utilization - $goal) > $tolerance} {
    violation [format "utilization %.2f%%, target %.1f%% within %.1f points" $utilization $goal $tolerance]
  }
}
lappend figures [format "utilization %.2f%%" $utilization]

# MACROS
set macros {}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} { lappend macros $inst }
}
lassign [dict get $target macro_step] step_x step_y
set step_x [expr {round($step_x * $dbu)}]
set step_y [expr {round($step_y * $dbu)}]
foreach inst $macros {
  set name [$inst getName]
  lassign [rect [$inst getBBox]] x0 y0 x1 y1
  foreach {x y} [list $x0 $y0 $x1 $y0 $x1 $y1 $x0 $y1] {
    if {![inside $core $x $y]} {
      violation "macro $name at ([um $x0], [um $y0]) lies outside the core"
      break
    }
  }
  if {$x0 % $grid || $y0 % $grid} {
    violation "macro $name at ([um $x0], [um $y0]) is off the manufacturing grid"
  }
  if {$x0 % $step_x || $y0 % $step_y} {
    violation "macro $name at ([um $x0], [um $y0]) is off the [um $step_x] x [um $step_y] um placement step"
  }
  if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER}} {
    violation "macro $name is [$inst getPlacementStatus], not fixed"
  }
}
foreach a $macros {
  foreach b [lrange $macros [expr {[lsearch $macros $a] + 1}] end] {
    if {[overlap [rect [$a getBBox]] [rect [$b getBBox]]]} {
      violation "macros [$a getName] and [$b getName] overlap"
    }
  }
}

switch [dict get $target macro_plan] {
  columns {
    # Way SRAMs in a west and an east column, pin edges towards the spine.
    set master [dict get $target macro_master]
    set rams {}
    set members {}
    foreach inst $macros {
      if {[[$inst getMaster] getName] eq $master} { lappend rams $inst } else {
        violation "unexpected macro [$inst getName] ([[$inst getMaster] getName])"
      }
    }
    if {[llength $rams] != [dict get $target macro_count]} {
      violation "[llength $rams] $master, [dict get $target macro_count] planned"
    }
    set columns [lsort -integer -unique [lmap inst $rams { [$inst getBBox] xMin }]]
    if {[llength $columns] != 2} {
      violation "SRAMs stand in [llength $columns] columns, not two (x = [lmap x $columns { um $x }])"
    }
    set west_x [lindex $columns 0]
    set replacement {}
    foreach inst $rams {
      set name [$inst getName]
      set column [expr {[[$inst getBBox] xMin] == $west_x ? "west" : "east"}]
      set facing [expr {$column eq "west" ? "east" : "west"}]
      dict lappend members $column $inst
      set orient [dict get $target column_orients $column]
      if {[$inst getOrient] ne $orient} {
        violation "$name in the $column column is [$inst getOrient], not $orient"
      }
      set side [pin_side $inst]
      if {$side ne $facing} {
        violation "$name in the $column column has its pins on the $side edge, away from the spine"
      }
      if {[string match [dict get $target replacement] $name]} { lappend replacement [list $inst $column] }
    }
    if {[llength $replacement] != 1} {
      violation "[llength $replacement] SRAMs match [dict get $target replacement], one planned"
    } else {
      lassign [lindex $replacement 0] inst column
      set top [tcl::mathfunc::max {*}[lmap other [dict get $members $column] { [$other getBBox] yMax }]]
      if {[[$inst getBBox] yMax] != $top} {
        violation "replacement SRAM [$inst getName] is not at the north end of the $column column"
      }
    }
    lappend figures "[llength $rams] SRAMs in columns at x = [join [lmap x $columns { um $x }] {, }]"
  }
  pair {
    # Two register files on one row, pin edges facing across the channel.
    set master [dict get $target macro_master]
    set rams {}
    foreach inst $macros {
      if {[[$inst getMaster] getName] eq $master} { lappend rams $inst } else {
        violation "unexpected macro [$inst getName] ([[$inst getMaster] getName])"
      }
    }
    if {[llength $rams] != [dict get $target macro_count]} {
      violation "[llength $rams] $master, [dict get $target macro_count] planned"
    } else {
      lassign [lsort -command {apply {{a b} { expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]} }}} $rams] west east
      foreach inst [list $west $east] column {west east} facing {east west} {
        set orient [dict get $target pair_orients $column]
        if {[$inst getOrient] ne $orient} {
          violation "[$inst getName] on the $column is [$inst getOrient], not $orient"
        }
        set side [pin_side $inst]
        if {$side ne $facing} {
          violation "[$inst getName] on the $column has its pins on the $side edge, away from its twin"
        }
      }
      if {[[$west getBBox] yMin] != [[$east getBBox] yMin]} {
        violation "register files stand at y = [um [[$west getBBox] yMin]] and [um [[$east getBBox] yMin]], not on one row"
      }
      set channel [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]
      lappend figures "register files [um $channel] um apart"
    }
  }
  blocks {
    set plan [dict get $target blocks]
    foreach inst $macros {
      if {![dict exists $plan [$inst getName]]} {
        violation "unexpected block [$inst getName] ([[$inst getMaster] getName])"
      }
    }
    dict for {name entry} $plan {
      lassign $entry master orient
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        violation "no block $name"
        continue
      }
      if {[[$inst getMaster] getName] ne $master} {
        violation "$name is a [[$inst getMaster] getName], not a $master"
      }
      if {[$inst getOrient] ne $orient} {
        violation "$name is [$inst getOrient], not $orient"
      }
    }
    lappend figures "[llength $macros] blocks"
  }
}

# KEEP-OUTS
# Rows stop the halo short of every macro, and a soft blockage runs along
# each SRAM pin edge where the level plans one.
set halo [list [expr {round($halo_x * $dbu)}] [expr {round($halo_y * $dbu)}]]
set rows [lmap row [$block getRows] { rect [$row getBBox] }]
foreach inst $macros {
  lassign [rect [$inst getBBox]] x0 y0 x1 y1
  lassign $halo hx hy
  set keepout [list [expr {$x0 - $hx}] [expr {$y0 - $hy}] [expr {$x1 + $hx}] [expr {$y1 + $hy}]]
  set crossing 0
  foreach row $rows {
    if {[overlap $row $keepout]} { incr crossing }
  }
  if {$crossing} {
    violation "$crossing rows enter the [um $hx] x [um $hy] um halo of [$inst getName]"
  }
}
if {[info exists hold_strip]} {
  set strip [expr {round($hold_strip * $dbu)}]
  set slack [expr {round(0.05 * $dbu)}]
  set soft {}
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} { lappend soft [rect [$blockage getBBox]] }
  }
  foreach inst $macros {
    lassign [rect [$inst getBBox]] x0 y0 x1 y1
    lassign $halo hx hy
    switch [pin_side $inst] {
      east { set lane [list [expr {$x1 + $hx}] [expr {$x1 + $hx + $strip}]] }
      west { set lane [list [expr {$x0 - $hx - $strip}] [expr {$x0 - $hx}]] }
      default { continue }
    }
    lassign $lane lane_x0 lane_x1
    set covered 0
    foreach box $soft {
      lassign $box bx0 by0 bx1 by1
      if {$bx0 <= $lane_x0 + $slack && $bx1 >= $lane_x1 - $slack && $by0 <= $y0 && $by1 >= $y1} {
        set covered 1
      }
    }
    if {!$covered} {
      violation "no soft blockage of [um $strip] um along the pin edge of [$inst getName]"
    }
  }
  lappend figures "[llength $soft] soft blockages"
}

# PIN SIDES
# Die edges on the outline's bounding box are the outer edges, and the others
# bound the notch.
set corner {}
foreach point $die {
  lassign $point x y
  if {$x != $die_x0 && $x != $die_x1 && $y != $die_y0 && $y != $die_y1} { set corner $point }
}
proc edge_of {box} {
  lassign $box px0 py0 px1 py1
  foreach edge [edges $::die] {
    lassign $edge x0 y0 x1 y1
    if {$y0 == $y1 && ($py0 == $y0 || $py1 == $y0) && $px0 >= min($x0, $x1) && $px1 <= max($x0, $x1)} {
      if {$y0 == $::die_y1} { return north }
      if {$y0 == $::die_y0} { return south }
      return notch_south
    }
    if {$x0 == $x1 && ($px0 == $x0 || $px1 == $x0) && $py0 >= min($y0, $y1) && $py1 <= max($y0, $y1)} {
      if {$x0 == $::die_x0} { return west }
      if {$x0 == $::die_x1} { return east }
      return notch_west
    }
  }
  return none
}

set pins [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} { continue }
  set name [$bterm getName]
  set box {}
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      set box [expr {$box eq {} ? [rect $shape] : [list \
        [expr {min([lindex $box 0], [$shape xMin])}] [expr {min([lindex $box 1], [$shape yMin])}] \
        [expr {max([lindex $box 2], [$shape xMax])}] [expr {max([lindex $box 3], [$shape yMax])}]]}]
    }
  }
  if {$box eq {}} {
    violation "pin $name is not placed"
    continue
  }
  lassign $box x0 y0 x1 y1
  set distance [expr {$corner eq {} ? 0.0 :
    hypot(($x0 + $x1) / 2.0 - [lindex $corner 0], ($y0 + $y1) / 2.0 - [lindex $corner 1])}]
  dict set pins $name [list [edge_of $box] $distance]
}

set misplaced {}
foreach name [dict keys $pins] {
  lassign [dict get $pins $name] edge distance
  set rule {}
  foreach entry [dict get $target pins] {
    if {[string match [lindex $entry 0] $name]} {
      set rule [lindex $entry 1]
      break
    }
  }
  if {$rule eq {}} {
    violation "pin $name has no side in the targets"
  } elseif {$rule eq "corner"} {
    set reach [expr {[dict get $target corner_reach] * $dbu}]
    if {$edge ni {notch_south notch_west} || $distance > $reach} {
      violation "pin $name is [um $distance] um from the inner corner, on the $edge edge"
    }
    foreach {other entry} $pins {
      if {$other ne $name && [lindex $entry 1] < $distance} {
        violation "pin $other stands nearer the inner corner than $name"
        break
      }
    }
  } elseif {$edge ne $rule} {
    dict lappend misplaced [expr {$edge eq "none" ? "off the die edges, not on $rule" : "on the $edge edge, not $rule"}] $name
  }
}
dict for {where names} $misplaced {
  violation "[llength $names] pins $where: [few [lsort -dictionary $names]]"
}

if {[dict exists $target pin_order]} {
  foreach pair [dict get $target pin_order] {
    lassign $pair near far
    set near_distances {}
    set far_distances {}
    dict for {name entry} $pins {
      if {[string match $near $name]} { lappend near_distances [lindex $entry 1] }
      if {[string match $far $name]} { lappend far_distances [lindex $entry 1] }
    }
    if {![llength $near_distances] || ![llength $far_distances]} {
      violation "no pins match $near or $far"
      continue
    }
    set near_max [tcl::mathfunc::max {*}$near_distances]
    set far_min [tcl::mathfunc::min {*}$far_distances]
    if {$near_max >= $far_min} {
      violation "$near pins reach [um $near_max] um from the inner corner, beyond the nearest $far pin at [um $far_min] um"
    }
  }
}
lappend figures "[dict size $pins] pins"

# CHANNELS
if {[dict exists $target channels]} {
  set limit [expr {[dict get $target channel_limit] * $dbu}]
  set gaps {}
  foreach pair [dict get $target channels] {
    lassign $pair a b
    set inst_a [$block findInst $a]
    set inst_b [$block findInst $b]
    if {$inst_a eq "NULL" || $inst_b eq "NULL"} {
      violation "channel $a to $b: block missing"
      continue
    }
    lassign [rect [$inst_a getBBox]] ax0 ay0 ax1 ay1
    lassign [rect [$inst_b getBBox]] bx0 by0 bx1 by1
    if {min($ay1, $by1) > max($ay0, $by0)} {
      set gap [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
    } elseif {min($ax1, $bx1) > max($ax0, $bx0)} {
      set gap [expr {max($by0 - $ay1, $ay0 - $by1)}]
    } else {
      violation "$a and $b do not face each other"
      continue
    }
    if {$gap <= 0 || $gap > $limit} {
      violation "$a and $b stand [um $gap] um apart, limit [dict get $target channel_limit] um"
    }
    lappend gaps "$a-$b [um $gap]"
  }
  lappend figures "channels [join $gaps {, }] um"
}

# ROUTING LAYERS
set top_layer [dict get $target top_layer]
if {$max_routing_layer ne $top_layer} {
  violation "the flow routes up to $max_routing_layer, the target is $top_layer"
}
set top_level [[$tech findLayer $top_layer] getRoutingLevel]

proc layer_level {layer} {
  if {$layer eq "NULL"} { return 0 }
  return [$layer getRoutingLevel]
}

proc check_layers {block stage} {
  set high {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} { continue }
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        if {[layer_level [$shape getTechLayer]] > $::top_level} { lappend high "pin [$bterm getName]" }
      }
    }
  }
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} { continue }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $decoder begin $wire
      while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        set level [layer_level [$decoder getLayer]]
        if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
          set level [layer_level [[$decoder getTechVia] getTopLayer]]
        } elseif {$opcode == $odb::dbWireDecoder_VIA} {
          set level [layer_level [[$decoder getVia] getTopLayer]]
        }
        if {$level > $::top_level} {
          lappend high "net [$net getName]"
          break
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} { set via [$shape getBlockVia] }
          set layer [$via getTopLayer]
        } else {
          set layer [$shape getTechLayer]
        }
        if {[layer_level $layer] > $::top_level} { lappend high "net [$net getName]" }
      }
    }
  }
  set high [lsort -unique $high]
  if {[llength $high]} {
    violation "in $stage, [llength $high] signal pins or nets above $::top_layer: [few $high]"
  }
}
check_layers $block floorplan

# SCAN
# Without a placed layout the floorplan results still print, as a failure.
if {![file readable $::env(PLACE_DEF)]} {
  violation "cannot read $::env(PLACE_DEF), scan not checked"
  puts "FAIL $level: $violations violations; [join $figures {; }]"
  exit 1
}
set block [read_layout $::env(PLACE_DEF)]
check_layers $block placement

set flops {}
set gates {}
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp $scan_flop_cells $master]} {
    lappend flops $inst
  } elseif {[regexp $flop_cells $master]} {
    lappend plain [$inst getName]
  } elseif {[regexp $clock_gate_cells $master]} {
    lappend gates $inst
  }
}
if {[llength $plain]} {
  violation "[llength $plain] flops are not scan flops: [few $plain]"
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

proc passes {master} {
  expr {[regexp $::buffer_cells $master] || [regexp $::inverter_cells $master]}
}

# The clock port behind a clock pin, through buffers, inverters and clock gates.
proc clock_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "no clock" }
    if {[dict exists $::clock_of $net]} { return [dict get $::clock_of $net] }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        dict set ::clock_of $net [$bterm getName]
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq "NULL"} { return "no clock" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[$inst isBlock]} {
      return "block [$inst getName]"
    } elseif {[regexp $::clock_gate_cells $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[passes $master]} {
      set iterm [$inst findITerm A]
    } else {
      return "logic [$inst getName]"
    }
  }
  return "no clock"
}
set clock_of [dict create]

# What a scan net feeds next, through buffers and inverters: scan inputs of
# flops, a block's scan_in pins and the level's scan_out ports.
proc chain_stops {net} {
  set stops {}
  set queue [list $net]
  set seen [dict create $net 1]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> index]} {
        lappend stops [list port $index $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {[$inst isBlock]} {
        if {[regexp {^scan_in\[([0-9]+)\]$} $pin -> index]} { lappend stops [list block $index $inst] }
      } elseif {[regexp $::scan_flop_cells $master]} {
        if {$pin eq "SI"} { lappend stops [list flop {} $inst] }
      } elseif {[passes $master]} {
        set next [output_net $inst]
        if {$next ne "NULL" && ![dict exists $seen $next]} {
          dict set seen $next 1
          lappend queue $next
        }
      }
    }
  }
  return $stops
}

proc stop_name {stop} {
  lassign $stop kind index object
  switch $kind {
    port { return "scan_out\[$index\]" }
    block { return "[$object getName]/scan_in\[$index\]" }
    flop { return [$object getName] }
  }
}

set ports_in [dict create]
set ports_out [dict create]
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} { dict set ports_in $index $bterm }
  if {[regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> index]} { dict set ports_out $index $bterm }
}
set plan [dict create]
foreach range [dict get $target chains] {
  lassign $range first last kind
  for {set index $first} {$index <= $last} {incr index} { dict set plan $index [list $kind $first] }
}
foreach index [lsort -integer -unique [concat [dict keys $ports_in] [dict keys $ports_out]]] {
  if {![dict exists $plan $index]} { violation "scan port pair $index is not in the chain plan" }
}

set limit [dict get $target chain_limit]
set blocks [expr {[dict exists $target blocks] ? [dict get $target blocks] : {}}]
set on_chain [dict create]
set longest 0
set domains [dict create]
set unported [lmap index [lsort -integer [dict keys $plan]] {
  expr {[dict exists $ports_in $index] && [dict exists $ports_out $index] ? [continue] : $index}
}]
if {[llength $unported]} {
  violation "[llength $unported] planned chains have no scan_in or scan_out port: [few $unported]"
}
foreach index [lsort -integer [dict keys $plan]] {
  lassign [dict get $plan $index] kind first
  if {$index in $unported} { continue }
  set members {}
  set segments {}
  set end {}
  set last "scan_in\[$index\]"
  set net [[dict get $ports_in $index] getNet]
  while {1} {
    if {$net eq "NULL"} {
      violation "chain $index breaks after $last"
      break
    }
    set stops [chain_stops $net]
    if {[llength $stops] == 0} {
      violation "chain $index stops at $last without reaching a scan_out port"
      break
    }
    if {[llength $stops] > 1} {
      violation "chain $index forks after $last into [few [lmap stop $stops { stop_name $stop }]]"
      break
    }
    lassign [lindex $stops 0] stop stop_index object
    if {$stop eq "port"} {
      set end $stop_index
      break
    }
    if {$stop eq "block"} {
      lappend segments [list [$object getName] $stop_index]
      set last "[$object getName]/scan_out\[$stop_index\]"
      set output [$object findITerm "scan_out\[$stop_index\]"]
      set net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
      continue
    }
    if {[dict exists $on_chain $object]} {
      violation "chain $index runs into [$object getName], already on chain [dict get $on_chain $object]"
      break
    }
    dict set on_chain $object $index
    lappend members $object
    set last [$object getName]
    set net [output_net $object]
  }
  if {$end eq {}} { continue }
  if {$end != $index} {
    violation "chain $index runs from scan_in\[$index\] to scan_out\[$end\]"
  }
  if {[llength $members] > $limit} {
    violation "chain $index holds [llength $members] flops, limit $limit"
  }
  set longest [expr {max($longest, [llength $members])}]

  set clocks [lsort -unique [lmap flop $members { clock_port [$flop findITerm CLK] }]]
  if {[dict exists $blocks $kind]} {
    set wanted [list [list $kind [expr {$index - $first}]]]
    if {$segments ne $wanted || [llength $members]} {
      set through [expr {[llength $segments] ? [join [lmap segment $segments { join $segment " chain " }] ", "] : "no block"}]
      violation "chain $index should be $kind chain [expr {$index - $first}] alone, and holds [llength $members] top flops and $through"
    }
  } else {
    if {[llength $segments]} { violation "chain $index of $kind passes through blocks: $segments" }
    if {[llength $clocks] > 1} {
      violation "chain $index mixes clock domains: [join $clocks {, }]"
    } elseif {[llength $clocks] == 1 && $clocks ne $kind} {
      violation "chain $index is planned for $kind and holds flops on [lindex $clocks 0]"
    }
    foreach clock $clocks { dict incr domains $clock }
  }
  if {[llength $members] && [string match [dict get $target first_stage] [[lindex $members end] getName]]} {
    violation "chain $index ends on the synchronizer first stage [[lindex $members end] getName]"
  }
}
set loose [lmap flop $flops { expr {[dict exists $on_chain $flop] ? [continue] : [$flop getName]} }]
if {[llength $loose]} {
  violation "[llength $loose] scan flops are on no chain: [few $loose]"
}
lappend figures "[llength $flops] scan flops on [dict size $plan] chains of at most $longest"

# SCAN ENABLE
# The port reaches every enable pin through buffers only, and no net of the
# tree drives more than the fanout limit.
set fanout [dict get $target enable_fanout]
set reached [dict create]
set stray {}
set crowded {}
set buffers 0
set widest 0
set port [$block findBTerm scan_en]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  violation "no scan_en net"
} else {
  set queue [list [$port getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      incr loads
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {$pin in {SE scan_en} && ([regexp $scan_flop_cells $master] || [regexp $clock_gate_cells $master]
          || [$inst isBlock])} {
        dict set reached [$inst getName] 1
      } elseif {[regexp $buffer_cells $master] && [output_net $inst] ne "NULL"} {
        incr buffers
        lappend queue [output_net $inst]
      } else {
        lappend stray "[$inst getName]/$pin"
      }
    }
    set widest [expr {max($widest, $loads)}]
    if {$loads > $fanout} { lappend crowded "[$net getName] ($loads)" }
  }
}
if {[llength $stray]} {
  violation "scan_en reaches [llength $stray] pins that are neither buffers nor enables: [few $stray]"
}
if {[llength $crowded]} {
  violation "[llength $crowded] scan_en nets drive more than $fanout loads: [few $crowded]"
}
set missed {}
foreach inst [concat $flops $gates] {
  if {![dict exists $reached [$inst getName]]} { lappend missed [$inst getName] }
}
foreach name [dict keys $blocks] {
  if {[$block findInst $name] ne "NULL" && ![dict exists $reached $name]} { lappend missed $name }
}
if {[llength $missed]} {
  violation "scan_en does not reach [llength $missed] scan flops, clock gates or blocks: [few $missed]"
}
lappend figures "scan_en through $buffers buffers, at most $widest loads a net, [llength $gates] clock gates"

# SUMMARY
set verdict [expr {$violations ? "FAIL" : "PASS"}]
puts "$verdict $level: $violations violations; [join $figures {; }]"
exit [expr {$violations ? 1 : 0}]
