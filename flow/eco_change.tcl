set flow_dir [file dirname [info script]]
set design $::env(DESIGN)
set build $::env(BUILD)
set level_lefs {}
set level_libs {}
set level_gds {}
source $flow_dir/common.tcl
source $flow_dir/$design.tcl
source $::env(LAYOUT_HOOKS)
set_thread_count $::env(THREADS)

# READ
read_corners
read_db $::env(INPUT)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $rc_tcl
use_extraction_rules $rcx_rules
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_wire_rc -clock -layer $clock_wire_layer
set block [ord::get_db_block]

# BASE
extract_for_timing $rcx_rules
report_corners base

proc net_pins {} {
  set pins [dict create]
  foreach net [$::block getNets] {
    if {[$net isSpecial]} { continue }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# EDITS
remove_fillers
set before [net_pins]
set status [dict create]
foreach inst [$block getInsts] {
  dict set status [$inst getName] [$inst getPlacementStatus]
}
global_route -start_incremental
source $::env(PATCH)

set added {}
foreach inst [$block getInsts] {
  if {![dict exists $status [$inst getName]]} { lappend added $inst }
}
set removed [expr {[dict size $status] + [llength $added] - [llength [$block getInsts]]}]
puts "eco: [llength $added] cells added, $removed cells removed"

# PLACEMENT
# Each new cell starts at the mean place of the placed cells it shares a net with, pass by pass,
# so that a cone fills in from its leaves. Wide nets such as resets would pull every cell to the
# middle, so they are left out.
proc place_near {cells} {
  set pending $cells
  while {[llength $pending]} {
    set left {}
    foreach inst $pending {
      set xs 0
      set ys 0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 40} { continue }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour eq $inst || ![$neighbour isPlaced]} { continue }
          lassign [$neighbour getLocation] x y
          incr xs $x
          incr ys $y
          incr count
        }
        foreach port [$net getBTerms] {
          set box [$port getBBox]
          incr xs [expr {([$box xMin] + [$box xMax]) / 2}]
          incr ys [expr {([$box yMin] + [$box yMax]) / 2}]
          incr count
        }
      }
      if {$count} {
        $inst setLocation [expr {$xs / $count}] [expr {$ys / $count}]
        $inst setPlacementStatus PLACED
      } else {
        lappend left $inst
      }
    }
    if {[llength $left] == [llength $pending]} {
      error "eco: [llength $left] new cells share no net with a placed cell"
    }
    set pending $left
  }
}
place_near $added

# Only the new cells may move. Every other cell is locked for the legalizer and set back after.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $status $name] && [dict get $status $name] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

# Means bunch the new cells in the middle of their cones, where the wires are already dense. The
# global placer spreads them among the locked cells, which kept the wire length about 3% over the
# base, where the places that removed cells left gave 20% more and overflowed the spine. The timing
# aim weights the late new nets, which left the repair on estimates at +14.5 ps instead of -32.5 ps.
global_placement -incremental -timing_driven -routability_driven -density $place_density -keep_resize_below_overflow 0

# BUFFERS
# Synthesis leaves wide nets to layout, and the new victim lines reach over a hundred pins each.
# They are buffered, and the new paths repaired, on placement estimates as the placement stage did
# for the base. Repaired only after routing, these paths stopped 348 ps short at SS.
estimate_parasitics -placement
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
set copied [llength $added]
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $status [$inst getName]]} { lappend added $inst }
}
puts "eco: [expr {[llength $added] - $copied}] buffers added on the new nets"
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $status $name] && [dict get $status $name] eq "PLACED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement

# A new cell must face as its row does, or its rails meet the wrong supply.
set rows [dict create]
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  dict set rows $y [$row getOrient]
}
set turned 0
foreach inst $added {
  lassign [$inst getLocation] x y
  if {![dict exists $rows $y]} { error "eco: [$inst getName] stands on no row" }
  set orient [dict get $rows $y]
  if {([$inst getOrient] in {MX R180}) != ($orient in {MX R180})} {
    $inst setLocationOrient $orient
    incr turned
  }
}
puts "eco: $turned new cells turned to their row's orientation"

# WIRES
# A net whose pins changed loses its wires and is routed again. New nets have none yet.
set after [net_pins]
set rerouted 0
set created 0
dict for {name pins} $after {
  if {![dict exists $before $name]} {
    incr created
    continue
  }
  if {[dict get $before $name] eq $pins} { continue }
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr rerouted
}
puts "eco: $rerouted nets rerouted, $created nets added"

# ROUTE
global_route -end_incremental -allow_congestion
global_connect
detailed_route -output_drc $build/eco.drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -droute_end_iter 2
report_markers route

# FULL REROUTE
# Where the new logic is dense, the fixed wires around it leave the router too little room, and an
# incremental route ends with tens of thousands of markers. Every signal wire is then destroyed and
# the block routed again from new global routes. Placement stays. The clock keeps its wires, since
# a tree routed again reached msg_set[122] 36 ps later than in the base, which its output port
# could not spare.
set category [$block findMarkerCategory DRC]
set markers [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
if {$markers > 0} {
  puts "eco: $markers markers after the incremental route, so every signal net is routed again"
  set destroyed 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] eq "CLOCK"} { continue }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "eco: wires of $destroyed nets destroyed"
  # The new logic leaves a few gcell edges over, which the detailed router is left to clear.
  set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
  global_route -congestion_iterations 100 -congestion_report_file $build/eco.congestion.rpt -allow_congestion
  report_markers reroute
  set antennas [check_antennas -report_file $build/eco.antenna.rpt]
  if {$antennas > 0} {
    repair_antennas -jumper_only -ratio_margin $antenna_margin
  }
  detailed_route -output_drc $build/eco.drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer
  report_markers reroute
}
puts "eco: [wiring_faults] wiring faults after routing"

# REPAIR
# As in the routed repair stage, the layout is repaired only where a corner misses its floor or
# a pin its limit. The extra rounds cost a few minutes and go on while a round still gains.
extract_for_timing $rcx_rules
report_corners routed
set limits [with_scan_enable_live {
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}
}]
set misses 0
foreach corner $repair_corners {
  foreach side {max min} {
    set worst [worst_slack $side $corner]
    set floor [expr {$side eq "max" ? $routed_setup_floor : 0}]
    if {$worst ne "" && $worst < $floor} { incr misses }
  }
}
puts "eco: $misses corner checks under their floor, $limits pins past a limit"
if {$misses || $limits} {
  hold_scan_enable
  repair_routed_layout extra
  release_scan_enable
  if {[wiring_faults] > 0} {
    detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
  }
  global_connect
}

# FILL
filler_placement $fill_cells
global_connect
check_placement
check_routing_rules $build/7_finish.drc.rpt
report_markers finish
set faults [wiring_faults]
if {$faults > 0} { error "eco: $faults wiring faults" }
check_power_grid -net VDD {*}[expr {$abstract ? {} : {-dont_require_terminals}}]
check_power_grid -net VSS {*}[expr {$abstract ? {} : {-dont_require_terminals}}]

# SAVE
write_db $build/7_finish.odb
write_def $build/7_finish.def
write_verilog $build/7_finish.v

# REPORTS
extract_for_timing $rcx_rules
report_corners finish
report_clock_skew -digits 1
with_scan_enable_live { report_check_types -max_slew -max_capacitance -max_fanout -violators }
report_design_area

# GDS ARGUMENTS
set arguments [list --def $build/7_finish.def --top $design --tech $stream_tech --allow-empty $empty_cells]
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs $level_lefs] { lappend arguments --lef $lef }
foreach gds [concat $cell_gds $level_gds] { lappend arguments --gds $gds }
set file [open $build/7_finish.gds.args w]
puts $file [join $arguments \n]
close $file
