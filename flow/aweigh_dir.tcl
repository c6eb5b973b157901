# PARTITIONS
# Each partition comes in as the abstract and timing views of its finished layout.
set partition_dir [file dirname $::env(BUILD)]
set level_lefs [list $partition_dir/dir_bank/dir_bank.lef $partition_dir/dir_tracker/dir_tracker.lef]
set level_libs [list $partition_dir/dir_bank/dir_bank.slow.lib $partition_dir/dir_tracker/dir_tracker.slow.lib]
set level_gds [list $partition_dir/dir_bank/dir_bank.gds $partition_dir/dir_tracker/dir_tracker.gds]

# The later stages time the partitions by the views of their finished layouts, one a corner.
proc level_views {corner} {
  lmap level {dir_bank dir_tracker} { file join $::partition_dir $level $level.$corner.lib }
}

# OUTLINE
# The die is the square of side 2S less its north-east quarter, which holds the
# mesh router. S follows from the partitions and the strips of top logic.
set core_margin 2.16
set pair_gap 6.48
set strip_height 64.8
set egress_width 30.24
set bridge_width 30.24
# The hub logic gathers at the inner corner, where the pin edges of all five blocks meet. At a
# density of 0.60 it overflowed 1,548 gcell edges within about 60 um of the corner while the die
# as a whole used 12.8% of its tracks, so the placer spreads it thinner.
set place_density 0.35

# CLOCK PINS
# A partition's clock pin is a short M5 stub on its edge, and the gcells across that edge hold
# three horizontal tracks. The tree's leaf net into bank 1's pin, at double width and spacing,
# took all three, and that edge overflowed in the route after repair. The leaf nets into the
# partitions are short, so they keep the default rule.
set plain_clock_pin_masters {dir_bank dir_tracker}

# KEEP-OUTS
set halo_x 1.08
set halo_y 1.08

# PINS
set notch_pin_pitch 0.192
set notch_corner_gap 4.32
set notch_pin_length 0.48
# Notch pins are wide (0.12 um, a width the pin layers allow), so that no other net's wire may run
# within the wide-metal spacing of 0.072 um beside a pin as it reaches the notch's edge.
set notch_pin_width 0.12
set notch_wide_spacing 0.072

# MARGINS
# A path that starts or ends inside a partition reads up to 7 ps worse in flat timing than by
# the partition's view, whose clock port has no driver: a route with +2.0 ps at the slow corner
# gave -5.3 ps flat, from the tracker's last chain register to scan_out[69]. The top aims for
# 15 ps and repairs a routed layout that keeps less than 10.
set setup_margin 15
set routed_setup_floor 10
# Flat timing reads hold at the top's ports up to 10 ps worse than the top does with the
# partitions' views, since there the port budgets count from the mean clock arrival of every
# register, the partitions' included, and those are clocked later (clock pin delays below).
# The routed top therefore keeps 10 ps of hold.
set routed_hold_floor 10

# CLOCK PIN DELAYS
# The paths into the lower row of partitions run up to 500 um, from the hub's relays to the
# tracker's message inputs and from the scan ports at the lower left to the scan inputs of banks
# 2 and 3, and missed by up to 95 ps on global routes, while the tracker's outputs kept 111 ps.
# Two BUFx8 in front of each of the three clock pins move their capture later, and leave the
# paths among them as they were. Repaired on global routes, the top then went from -111.4 to
# +14.7 ps at the slow corner.
set clock_pin_delays {u_tracker 2 u_bank2 2 u_bank3 2}

# SCAN
source constraints/scan_chains.tcl
set scan_domains [list core_clk $scan_count(TOP_CORE_CHAINS) fabric_clk $scan_count(TOP_FABRIC_CHAINS)]
# The enable tree broke its slew limit under case analysis, so it is repaired with the case lifted.
set live_enable_repair 1
# In route-21 placement's timing repair took a buffer out of the foot of the enable tree, which
# case analysis shows as a constant, and left 27 loads on a net of the tree (at most 24). Holding
# the tree's nets through that repair left an input path 22 ps short on global routes, so the
# repair here takes out no buffer at all.
set hold_enable_at_place 1

# ROUTING AND VIEWS
set max_routing_layer M7
# The gcells at the inner corner, where every bank's and the tracker's wires meet the hub,
# need every track: at a 5% reserve 13 edges overflowed by one or two, at none the global
# route is clean while the die as a whole uses 11% of its tracks.
set routing_adjustment 0.0
set abstract 0

# GRID
# The chip grid's feed points of each rail stand 40 um apart, each on a crossing of
# that rail's M8 and M9 straps.
set feed_pitch 40.0

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { error "no abstract of $name" }
  return [list [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}]]
}

proc quadrant_side {} {
  lassign [master_size dir_bank] bank_width bank_height
  lassign [master_size dir_tracker] tracker_width tracker_height
  set margin $::core_margin
  set side [tcl::mathfunc::max \
    [expr {$margin + $bank_height + $::strip_height}] \
    [expr {$margin + $tracker_height + $::strip_height}] \
    [expr {2 * $margin + 2 * $bank_width + $::pair_gap + $::egress_width}] \
    [expr {$margin + (2 * $bank_width + $tracker_width + 2 * $::pair_gap + $::bridge_width) / 2}]]
  return [expr {ceil($side / 4.32) * 4.32}]
}

proc plan_outline {cell_area} {
  set side [quadrant_side]
  set full [expr {2 * $side}]
  set die [list 0 0 $full 0 $full $side $side $side $side $full 0 $full]
  set m $::core_margin
  set core [list $m $m [expr {$full - $m}] $m [expr {$full - $m}] [expr {$side - $m}] \
    [expr {$side - $m}] [expr {$side - $m}] [expr {$side - $m}] [expr {$full - $m}] $m [expr {$full - $m}]]
  puts [format "outline: quadrant side %.2f um" $side]
  return [list $die $core]
}

proc partitions {master} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} { lappend names [$inst getName] }
  }
  return [lsort -dictionary $names]
}

# MACRO PLAN
# Banks 2 and 3 and the tracker stand along the south edge with their pins
# north. Banks 0 and 1 stand along the north edge mirrored, pins south.
proc plan_macros {} {
  set side [quadrant_side]
  set full [expr {2 * $side}]
  set m $::core_margin
  lassign [master_size dir_bank] bank_width bank_height
  lassign [master_size dir_tracker] tracker_width tracker_height
  lassign [partitions dir_bank] bank0 bank1 bank2 bank3

  set x3 [expr {floor(($full - $m - $bank_width) / 0.432) * 0.432}]
  set x2 [expr {floor(($x3 - $::pair_gap - $bank_width) / 0.432) * 0.432}]
  set xt [expr {floor(($x2 - $::pair_gap - $tracker_width) / 0.432) * 0.432}]
  set y_north [expr {floor(($full - $m - $bank_height) / 2.16) * 2.16}]
  set x1 [expr {ceil(($m + $bank_width + $::pair_gap) / 0.432) * 0.432}]

  place_macro -macro_name $bank0 -location [list $m $y_north] -orientation MX -exact
  place_macro -macro_name $bank1 -location [list $x1 $y_north] -orientation MX -exact
  place_macro -macro_name $bank2 -location [list $x2 $m] -orientation R0 -exact
  place_macro -macro_name $bank3 -location [list $x3 $m] -orientation R0 -exact
  place_macro -macro_name [partitions dir_tracker] -location [list $xt $m] -orientation R0 -exact
}

# The outline's polygon leaves an obstruction over the notch on every layer, and each notch pin
# ends on its edge, which the router reads as a short and an end-of-line miss. On the two pin
# layers the obstruction steps back from the pin edge by a strip that holds no right-way track,
# and plan_notch_strips puts the strip back between the pins' windows: with the whole strip open
# the router brought vias and wire ends to 0.03 um of the edge, inside the wide-metal spacing
# that the sign-off's routing check holds between a wire and the area outside the outline.
set notch_pin_clearance 0.192

proc plan_keepouts {} {
  set block [ord::get_db_block]
  set clearance [expr {round($::notch_pin_clearance * 1000)}]
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [$box getTechLayer]
    set name [$layer getName]
    if {$name ni {M4 M5} || ![$obstruction isSystemReserved]} { continue }
    set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {$name eq [dict get $::pin_layers horizontal]} {
      lset rect 0 [expr {[lindex $rect 0] + $clearance}]
    } else {
      lset rect 1 [expr {[lindex $rect 1] + $clearance}]
    }
    odb::dbObstruction_destroy $obstruction
    set trimmed [odb::dbObstruction_create $block $layer {*}$rect]
    $trimmed setIsSystemReserved 1
  }
}

# PIN PLAN
# Ports on the notch are set one by one in order from the inner corner: on its
# south-facing edge the core clock and reset, the ack channels, then the
# request channels; on its west-facing edge the invalidation channel, then
# the response channels.
proc notch_ports {patterns} {
  set ports {}
  foreach pattern $patterns {
    set names [lmap port [get_ports $pattern] { get_full_name $port }]
    lappend ports {*}[lsort -dictionary $names]
  }
  return $ports
}

proc plan_pins {} {
  set side [quadrant_side]
  set full [expr {2 * $side}]
  set horizontal [dict get $::pin_layers horizontal]
  set vertical [dict get $::pin_layers vertical]

  set centres {}
  set south [notch_ports {core_clk core_rst_n ack3_* ack2_* ack1_* ack0_* req1_* req0_*}]
  set west [notch_ports {inv_* rsp1_* rsp0_*}]
  foreach {ports edge} [list $south south $west west] {
    set step [expr {($side - 2 * $::notch_corner_gap) / [llength $ports]}]
    set step [expr {max($::notch_pin_pitch, floor($step / 0.048) * 0.048)}]
    # Pin centres sit on the M4 and M5 tracks (0.012 um plus 0.048 um steps), or the router
    # reaches them off its grid and leaves shorts and end-of-line markers at the edge.
    set offset [expr {$side + $::notch_corner_gap}]
    set offset [expr {0.012 + round(($offset - 0.012) / 0.048) * 0.048}]
    foreach port $ports {
      set inside [expr {$side - $::notch_pin_length / 2}]
      if {$edge eq "south"} {
        place_pin -pin_name $port -layer $vertical -location [list $offset $inside] \
          -pin_size [list $::notch_pin_width $::notch_pin_length]
      } else {
        place_pin -pin_name $port -layer $horizontal -location [list $inside $offset] \
          -pin_size [list $::notch_pin_length $::notch_pin_width]
      }
      dict lappend centres $edge $offset
      set offset [expr {$offset + $step}]
    }
  }
  plan_notch_strips $centres

  lassign [master_size dir_tracker] tracker_width
  set tracker [partitions dir_tracker]
  set tracker_x [lindex [[[ord::get_db_block] findInst $tracker] getLocation] 0]
  set_io_pin_constraint -pin_names [get_ports {mem_* fabric_clk fabric_rst_n}] \
    -region left:$::core_margin-[expr {$side - $::core_margin}]
  set_io_pin_constraint -pin_names [get_ports {scan_en scan_in* scan_out*}] \
    -region bottom:$::core_margin-[expr {$tracker_x / 1000.0 - $::core_margin}]
  place_pins -hor_layers $horizontal -ver_layers $vertical
}

# Between the pins' windows the strip that plan_keepouts opened is obstructed again, from the
# notch's edge outwards, on the layer of that edge's pins. A window reaches the wide-metal spacing
# beyond its pin's sides, and the pin's own width keeps other nets' wires that far off it too.
proc plan_notch_strips {centres} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set side [expr {round([quadrant_side] * 1000)}]
  set full [expr {2 * $side}]
  set depth [expr {round($::notch_pin_clearance * 1000)}]
  set half [expr {round(($::notch_pin_width / 2 + $::notch_wide_spacing) * 1000)}]
  set count 0
  foreach {edge layer_name} [list south [dict get $::pin_layers vertical] \
                                  west [dict get $::pin_layers horizontal]] {
    set layer [$tech findLayer $layer_name]
    set starts [list $side]
    set ends {}
    foreach centre [lsort -real [dict get $centres $edge]] {
      set middle [expr {round($centre * 1000)}]
      lappend ends [expr {$middle - $half}]
      lappend starts [expr {$middle + $half}]
    }
    lappend ends $full
    foreach start $starts end $ends {
      if {$end <= $start} { error "notch strip: windows overlap on the $edge edge at $start" }
      if {$edge eq "south"} {
        set strip [odb::dbObstruction_create $block $layer $start $side $end [expr {$side + $depth}]]
      } else {
        set strip [odb::dbObstruction_create $block $layer $side $start [expr {$side + $depth}] $end]
      }
      $strip setIsSystemReserved 1
      incr count
    }
  }
  puts "notch strips: $count obstructions between the pins' windows"
}

# GRID
proc plan_grid {} {
  define_pdn_grid -name core -voltage_domains CORE
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.8 -pitch 10.8 -offset 1.0
  # Five M8 and M9 straps a rail between feed points: at 40 um the banks' current ran up to 20 um
  # along M7 and M8 and dropped 3 to 7%. Every fifth crossing of each rail is a feed point. The
  # straps take the deck's widest M8 and M9 (2 um), since the banks' current still runs up to
  # 20 um along M8 from the nearest feed column.
  set strap_pitch [expr {$::feed_pitch / 5}]
  set strap_width 2.0
  add_pdn_stripe -grid core -layer M8 -width $strap_width -spacing [expr {$strap_pitch / 2 - $strap_width}] \
    -pitch $strap_pitch -offset 4.0
  add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing [expr {$strap_pitch / 2 - $strap_width}] \
    -pitch $strap_pitch -offset 4.0
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

  # PARTITIONS
  # The partitions' M6 pin straps meet the top's M7 straps, which each partition's own grid lays
  # over it in place of the core's. The sign-off draws a partition's whole current from the middle
  # of each pin strap, and 0.288 um of M6 between that middle and the next M7 strap took half of
  # the banks' drop, so one more pair straddles the middle, its straps 0.096 um apart. The
  # other pairs keep the core's pitch, shifted half a pitch off the middle.
  foreach master {dir_bank dir_tracker} {
    set width [lindex [master_size $master] 0]
    set middle [expr {$width / 2}]
    define_pdn_grid -name $master -voltage_domains CORE -macro -cells $master \
      -halo [list $::halo_x $::halo_y $::halo_x $::halo_y]
    add_pdn_stripe -grid $master -layer M7 -width 0.544 -spacing 0.8 -pitch 10.8 \
      -offset [expr {fmod($middle + 5.4 - 0.672, 10.8)}]
    add_pdn_stripe -grid $master -layer M7 -width 0.544 -spacing 0.096 -pitch $width \
      -offset [expr {$middle - 0.32}]
    add_pdn_connect -grid $master -layers {M6 M7} -cut_pitch {0.08 0.08}
    add_pdn_connect -grid $master -layers {M7 M8}
  }

  # FEED POINTS
  # Written for the sign-off's power.sources: each VSS crossing of M8 and M9
  # (VDD half a pitch further) that lies on the core. A stripe's offset places its centre line,
  # and a point on the edge of a strap counts as off it. The grid lays VSS first.
  set side [quadrant_side]
  set full [expr {2 * $side}]
  set m $::core_margin
  set file [open $::env(BUILD)/power_sources.toml w]
  foreach {net shift} [list VSS 0.0 VDD [expr {$::feed_pitch / 2}]] {
    set points {}
    for {set x [expr {$m + 4.0 + $shift}]} {$x < $full - $m} {set x [expr {$x + $::feed_pitch}]} {
      for {set y [expr {$m + 4.0 + $shift}]} {$y < $full - $m} {set y [expr {$y + $::feed_pitch}]} {
        if {$x > $side - $m && $y > $side - $m} { continue }
        lappend points [format {["M9", %.3f, %.3f]} $x $y]
      }
    }
    puts $file "sources.$net = \[[join $points {, }]\]"
  }
  close $file
}
