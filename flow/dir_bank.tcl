# OUTLINE
set utilization 0.56
set core_margin 2.16
# At 0.60 the present netlist placed with 15% more wire and overflowed one gcell edge.
set place_density 0.58

# The way SRAMs stand in two columns, the replacement SRAM on top of one of
# them, so the core height follows the taller column.
set ram_master fakeram7_128x64
set replacement_pattern *repl*
set ram_height 21.6
set ram_width 16.72
set column_foot 6.48
# Stacked SRAMs stand apart by two M4 tracks. Abutted, the lowest pin of each (rd_out[0], 0.03 um
# above its edge) breaks M4 spacing to the obstruction of the SRAM below, and the router cannot
# mend that. The gaps come out of the foot, so the core keeps its height.
set ram_gap 0.096

# KEEP-OUTS
set halo_x 1.08
set halo_y 0.54
set hold_strip 2.0

# SCAN
source constraints/scan_chains.tcl
set scan_domains [list core_clk $scan_count(BANK_CHAINS)]
# In route-20 two buffers at the foot of the enable tree took 359 ps of slew against the 320 of
# the sign-off, so the repairs see the tree here too.
set live_enable_repair 1

# ROUTING AND VIEWS
set max_routing_layer M6
# The spine's vertical tracks run one short on one gcell edge at the common 10%, so the
# bank keeps 5% of them back.
set routing_adjustment 0.05
set abstract 1

proc bank_rams {} {
  set rams {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::ram_master} { lappend rams [$inst getName] }
  }
  return [lsort -dictionary $rams]
}

proc column_height {} {
  set ways [expr {[llength [bank_rams]] - 1}]
  set stack [expr {($ways + 1) / 2 + 1}]
  return [expr {$stack * $::ram_height + ($stack - 1) * $::ram_gap}]
}

proc plan_outline {cell_area} {
  set ways [expr {[llength [bank_rams]] - 1}]
  set height [expr {(($ways + 1) / 2 + 1) * $::ram_height + $::column_foot}]
  set width [expr {ceil($cell_area / ($::utilization * $height) / 0.432) * 0.432}]
  set margin $::core_margin
  set die [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]]
  set core [list $margin $margin [expr {$width + $margin}] [expr {$height + $margin}]]
  return [list $die $core]
}

# MACRO PLAN
# Left column mirrored so that both pin edges face the spine. The replacement
# SRAM goes to the pin end (north) of the right column.
proc plan_macros {} {
  set rams [bank_rams]
  set replacement [lsearch -all -inline -glob $rams $::replacement_pattern]
  if {[llength $replacement] != 1} {
    error "expected one replacement SRAM matching $::replacement_pattern, found [llength $replacement]"
  }
  set ways [lsearch -all -inline -not -exact $rams [lindex $replacement 0]]
  set half [expr {[llength $ways] / 2}]
  set left [lrange $ways 0 [expr {$half - 1}]]
  set right [concat $replacement [lrange $ways $half end]]

  set core [ord::get_core_area]
  lassign $core core_lx core_ly core_ux core_uy
  set top [expr {floor($core_uy / 0.048) * 0.048}]
  set x_right [expr {floor(($core_ux - $::ram_width) / 0.048) * 0.048}]
  set x_left [expr {ceil($core_lx / 0.048) * 0.048}]

  foreach names [list $left $right] x [list $x_left $x_right] orient {MY R0} {
    set y $top
    foreach name $names {
      set y [expr {$y - $::ram_height}]
      place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
      set y [expr {$y - $::ram_gap}]
    }
  }
}

# Soft blockages beside the pin edges keep the placer's logic away, so the
# hold buffers that the SRAM inputs need after the clock tree find room there.
proc plan_keepouts {} {
  lassign [ord::get_core_area] core_lx core_ly core_ux core_uy
  set bottom [expr {$core_uy - [column_height] - $::halo_y}]
  set left_edge [expr {$core_lx + $::ram_width + $::halo_x}]
  set right_edge [expr {$core_ux - $::ram_width - $::halo_x}]
  create_blockage -region [list $left_edge $bottom [expr {$left_edge + $::hold_strip}] $core_uy] -soft
  create_blockage -region [list [expr {$right_edge - $::hold_strip}] $bottom $right_edge $core_uy] -soft
}

# PIN PLAN
# Every port on the north edge, over the spine only.
proc plan_pins {} {
  lassign [ord::get_die_area] die_lx die_ly die_ux die_uy
  set from [expr {$::core_margin + $::ram_width + 2 * $::halo_x}]
  set to [expr {$die_ux - $::core_margin - $::ram_width - 2 * $::halo_x}]
  set_io_pin_constraint -pin_names [all_inputs] -region top:$from-$to
  set_io_pin_constraint -pin_names [all_outputs] -region top:$from-$to
  place_pins -hor_layers [dict get $::pin_layers horizontal] -ver_layers [dict get $::pin_layers vertical]
}

# GRID
proc plan_grid {} {
  define_pdn_grid -name core -voltage_domains CORE -pins M6
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}

  define_pdn_grid -name rams -voltage_domains CORE -macro -cells $::ram_master \
    -halo [list $::halo_x $::halo_y $::halo_x $::halo_y]
  add_pdn_connect -grid rams -layers {M4 M5}
}
