# NETS AND PINS
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} { continue }
    set names {}
    # A pin's cell master and place count, so that a resized or moved cell changes its nets too.
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend names "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]"
    }
    foreach bterm [$net getBTerms] { lappend names [$bterm getName] }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# Nets that are new or whose pins changed since the snapshot.
proc changed_nets {before} {
  set changed {}
  dict for {name pins} [net_pins] {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} { lappend changed $name }
  }
  return $changed
}

proc placement_status {} {
  set status [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set status [$inst getName] [$inst getPlacementStatus]
  }
  return $status
}

proc new_cells {status} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $status [$inst getName]]} { lappend cells $inst }
  }
  return $cells
}

# PLACEMENT
# Each new cell starts at the mean place of the placed cells and ports it shares a net with,
# pass by pass, so that a cone fills in from its ends. Wide nets such as resets and the new
# logic's own shared summaries would pull every cell to the middle, so they are left out, as are
# the nets in skip.
proc place_near {cells {skip {}}} {
  set pending $cells
  while {[llength $pending]} {
    set left {}
    foreach inst $pending {
      set xs 0
      set ys 0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 12} { continue }
        if {[dict exists $skip [$net getName]]} { continue }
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

# Nets that a register drives, directly or through one buffer or inverter, taken before the patch.
# They come early, so new cells on them are placed by their other nets.
proc register_nets {} {
  set nets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} { continue }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} { continue }
      set net [$iterm getNet]
      dict set nets [$net getName] 1
      foreach load [$net getITerms] {
        set cell [$load getInst]
        if {![regexp {^(BUF|INV|HB)} [[$cell getMaster] getName]]} { continue }
        foreach output [$cell getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { dict set nets [[$output getNet] getName] 1 }
        }
      }
    }
  }
  return $nets
}

# Only new cells may move: the base cells are locked for the placers and set back after.
proc lock_base {status} {
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $status $name] && [dict get $status $name] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
}

proc unlock_base {status} {
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $status $name] && [dict get $status $name] eq "PLACED"} {
      $inst setPlacementStatus PLACED
    }
  }
}

# Resized base cells are placed again with the new cells.
proc legalize_new {status {resized {}}} {
  set block [ord::get_db_block]
  lock_base $status
  foreach name $resized { [$block findInst $name] setPlacementStatus PLACED }
  detailed_placement
  unlock_base $status
  check_placement
  set cells [new_cells $status]
  foreach name $resized { lappend cells [$block findInst $name] }
  face_rows $cells
}

# A new cell must face as its row does, or its rails meet the wrong supply.
proc face_rows {cells} {
  set rows [dict create]
  foreach row [[ord::get_db_block] getRows] {
    lassign [$row getOrigin] x y
    dict set rows $y [$row getOrient]
  }
  set turned 0
  foreach inst $cells {
    lassign [$inst getLocation] x y
    if {![dict exists $rows $y]} { error "eco: [$inst getName] stands on no row" }
    set orient [dict get $rows $y]
    if {([$inst getOrient] in {MX R180}) != ($orient in {MX R180})} {
      $inst setLocationOrient $orient
      incr turned
    }
  }
  return $turned
}

# WIRES
# A net that is new or whose pins changed loses its wires, and the incremental global route
# and the detailed route then route it alone.
proc destroy_wires {nets} {
  set block [ord::get_db_block]
  set destroyed 0
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} { continue }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  return $destroyed
}

proc route_changes {build nets} {
  set destroyed [destroy_wires $nets]
  global_route -end_incremental
  global_connect
  detailed_route -output_drc $build/eco.drc.rpt -bottom_routing_layer $::min_routing_layer \
    -top_routing_layer $::max_routing_layer
  return $destroyed
}

proc marker_count {} {
  set category [[ord::get_db_block] findMarkerCategory DRC]
  return [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
}

# PARASITICS
# An iteration times the base's own extraction for every net that the ECO left alone and a new
# extraction for the nets it changed. Sign-off extracts the whole layout.
proc time_changed_nets {build base_spef nets} {
  extract_parasitics -ext_model_file $::rcx_rules
  write_spef -nets [get_nets $nets] $build/changed.spef
  read_spef $base_spef
  read_spef $build/changed.spef
}

proc time_full {build} {
  extract_parasitics -ext_model_file $::rcx_rules
  write_spef $build/7_finish.spef
  read_spef $build/7_finish.spef
}

proc corner_figures {stage} {
  set figures {}
  foreach corner $::repair_corners {
    foreach {side check} {max setup min hold} {
      set worst [worst_slack $side $corner]
      lappend figures $corner $check $worst
      puts [format "%s: %s %s worst slack %s" $stage $corner $check [expr {$worst eq "" ? "none" : $worst}]]
    }
  }
  return $figures
}

# REPAIR
# The repair may size the new cells and buffer the nets that touch them, and nothing else: every
# base cell and every other net is dont_touch, and the base cells are locked in place. With
# ECO_SIZE_NEIGHBOURS set to 1 it may also size the base logic cells that share a net with a new
# cell, where a base driver is the limit. Those are unlocked for legalizing once resized, and count
# as moved. Buffer removal, pin swaps and rebuilt cones would change base cells in other ways.
# Nets that a base logic cell drives may be kept as they are (base_logic_net).
proc repair_new {status nets} {
  set block [ord::get_db_block]
  set neighbours [dict create]
  if {[info exists ::env(ECO_SIZE_NEIGHBOURS)] && $::env(ECO_SIZE_NEIGHBOURS)} {
    set neighbours [base_neighbours $status]
  }
  set keep_cells {}
  set masters [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $status $name]} { continue }
    dict set masters $name [[$inst getMaster] getName]
    if {![dict exists $neighbours $name]} { lappend keep_cells $name }
  }
  set free [dict create]
  foreach name $nets { dict set free $name 1 }
  set keep_base [expr {[info exists ::env(ECO_KEEP_BASE_NETS)] && $::env(ECO_KEEP_BASE_NETS)}]
  set keep_nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} { continue }
    if {[dict exists $free [$net getName]] && !($keep_base && [base_logic_net $status $net])} { continue }
    lappend keep_nets [$net getName]
  }
  set_dont_touch [get_cells $keep_cells]
  set_dont_touch [get_nets $keep_nets]
  lock_base $status
  # The resizer leaves locked cells as they are, so the neighbours stay placed, and no cell moves.
  foreach name [dict keys $neighbours] { [$block findInst $name] setPlacementStatus PLACED }
  repair_design -slew_margin $::slew_margin
  if {[dict size $neighbours]} {
    repair_timing_in_place -setup -setup_margin $::setup_margin -skip_gate_cloning -skip_buffer_removal \
      -skip_pin_swap
  } else {
    repair_timing -setup -setup_margin $::setup_margin -skip_gate_cloning
  }
  repair_timing -hold -hold_margin $::hold_margin
  unset_dont_touch [get_cells $keep_cells]
  unset_dont_touch [get_nets $keep_nets]
  set resized {}
  dict for {name master} $masters {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "eco: the repair removed base cell $name" }
    if {[[$inst getMaster] getName] ne $master} { lappend resized $name }
  }
  if {[llength $resized]} { puts "repair: [llength $resized] base cells resized" }
  legalize_new $status $resized
}

# With ECO_KEEP_BASE_NETS set to 1, a net that a base logic cell drives keeps its own wiring and
# loads: on the candidate nets the new logic's copies are the only new loads, and buffering them
# again would delay the base's own pick.
proc base_logic_net {status net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { continue }
    set inst [$iterm getInst]
    return [expr {[dict exists $status [$inst getName]] && ![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]}]
  }
  return 0
}

# Base logic cells with a pin on a net that a new cell touches. Registers, clock-tree cells and
# macros stay out.
proc base_neighbours {status} {
  set neighbours [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $status [$inst getName]]} { continue }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} { continue }
      foreach other [$net getITerms] {
        set cell [$other getInst]
        set name [$cell getName]
        if {![dict exists $status $name] || [dict exists $neighbours $name]} { continue }
        set master [$cell getMaster]
        if {[$master getType] ne "CORE" || [regexp {^(DFF|SDF|ICG|DHL|DLL)} [$master getName]]} { continue }
        if {[on_clock_net $cell]} { continue }
        dict set neighbours $name 1
      }
    }
  }
  return $neighbours
}

proc on_clock_net {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 1 }
  }
  return 0
}
