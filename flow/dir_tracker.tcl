# OUTLINE
# The tracker stands in one row with banks 2 and 3 at the top, so it takes the
# bank's core height and its pins face north into the same strip.
set utilization 0.55
set core_height 200.88
set core_margin 2.16
# The route stage's hold buffers for the scan inputs take the tracker to 64%. Placed at 0.64,
# one gcell edge stayed over after their repair.
set place_density 0.62

# MACRO PLAN
# The two register files share one read port. They face each other across a
# channel below the band of port registers along the north edge.
set ram_master fakeregfile_64x64
set ram_width 8.36
set ram_height 28.0
set ram_channel 10.8
set port_band 30.24

# KEEP-OUTS
set halo_x 1.08
set halo_y 0.54
set hold_strip 2.0

# SCAN
source constraints/scan_chains.tcl
set scan_domains [list core_clk $scan_count(TRACKER_CHAINS)]
# The enable tree broke its slew limit under case analysis, so it is repaired with the case lifted.
set live_enable_repair 1

# ROUTING AND VIEWS
set max_routing_layer M6
# Hold and port buffers take the tracker to 63%, and the global router needs all but 2% of
# the tracks in the port band.
set routing_adjustment 0.02
set abstract 1

proc tracker_rams {} {
  set rams {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::ram_master} { lappend rams [$inst getName] }
  }
  return [lsort -dictionary $rams]
}

proc plan_outline {cell_area} {
  set height $::core_height
  set width [expr {ceil($cell_area / ($::utilization * $height) / 0.432) * 0.432}]
  set margin $::core_margin
  set die [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]]
  set core [list $margin $margin [expr {$width + $margin}] [expr {$height + $margin}]]
  return [list $die $core]
}

proc plan_macros {} {
  set rams [tracker_rams]
  if {[llength $rams] != 2} { error "expected two $::ram_master, found [llength $rams]" }
  lassign [ord::get_core_area] core_lx core_ly core_ux core_uy
  set middle [expr {($core_lx + $core_ux) / 2}]
  set y [expr {floor(($core_uy - $::port_band - $::ram_height) / 0.048) * 0.048}]
  set x_left [expr {floor(($middle - $::ram_channel / 2 - $::ram_width) / 0.048) * 0.048}]
  set x_right [expr {ceil(($middle + $::ram_channel / 2) / 0.048) * 0.048}]
  place_macro -macro_name [lindex $rams 0] -location [list $x_left $y] -orientation MY -exact
  place_macro -macro_name [lindex $rams 1] -location [list $x_right $y] -orientation R0 -exact
}

# Soft blockages at both sides of the channel keep room for the hold
# buffers of the register file inputs.
proc plan_keepouts {} {
  lassign [ord::get_core_area] core_lx core_ly core_ux core_uy
  set middle [expr {($core_lx + $core_ux) / 2}]
  set bottom [expr {$core_uy - $::port_band - $::ram_height - $::halo_y}]
  set top [expr {$core_uy - $::port_band + $::halo_y}]
  set left [expr {$middle - $::ram_channel / 2 + $::halo_x}]
  set right [expr {$middle + $::ram_channel / 2 - $::halo_x}]
  create_blockage -region [list $left $bottom [expr {$left + $::hold_strip}] $top] -soft
  create_blockage -region [list [expr {$right - $::hold_strip}] $bottom $right $top] -soft
}

# PIN PLAN
proc plan_pins {} {
  lassign [ord::get_die_area] die_lx die_ly die_ux die_uy
  set from [expr {$::core_margin + 1.0}]
  set to [expr {$die_ux - $::core_margin - 1.0}]
  set_io_pin_constraint -pin_names [all_inputs] -region top:$from-$to
  set_io_pin_constraint -pin_names [all_outputs] -region top:$from-$to
  place_pins -hor_layers [dict get $::pin_layers horizontal] -ver_layers {M5 M3}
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

  # Each register file draws about 6 mW through its M4 rails, so it gets M5 straps of its own
  # at a quarter of the core's pitch, joined to the M6 straps above.
  define_pdn_grid -name rams -voltage_domains CORE -macro -cells $::ram_master \
    -halo [list $::halo_x $::halo_y $::halo_x $::halo_y]
  add_pdn_stripe -grid rams -layer M5 -width 0.12 -spacing 0.072 -pitch 0.675 -offset 0.3
  add_pdn_connect -grid rams -layers {M4 M5}
  add_pdn_connect -grid rams -layers {M5 M6}
}
