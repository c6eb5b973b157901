set flow_dir [file dirname [info script]]
set design $::env(DESIGN)
set build $::env(BUILD)
set level_lefs {}
set level_libs {}
source $flow_dir/common.tcl
source $flow_dir/$design.tcl
source $::env(LAYOUT_HOOKS)
set_thread_count $::env(THREADS)

# READ
read_corners
read_db $::env(INPUT)
read_sdc $::env(SDC)
source $rc_tcl
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_wire_rc -clock -layer $clock_wire_layer
set block [ord::get_db_block]

# PORT BUFFERS
# Every port that switches gets a buffer of its own. scan_en, under case analysis, is buffered
# by the repair of case-held ports below.
buffer_ports -inputs -outputs

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, balanced apart from the
# registers, so their clock pins leave the clock for the build and hang on its leaves after.
set held_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $sram_masters} { continue }
  foreach pin $macro_clock_pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { continue }
    lappend held_clock_pins [list [$inst getName] $pin [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "clock: [llength $held_clock_pins] SRAM clock pins held off the tree"

# CLOCK TREE
# At the top the partitions are sinks whose insertion delay their timing views give, so the
# trunk from core_clk on the inner corner reaches their pins that much earlier.
build_clock_tree $clock_max_skew -root_buf $clock_root_buffer -buf_list $clock_buffers

# SRAMS ON THE REGISTER TREE
# Each SRAM clock pin gets a buffer of its own beside the leaf buffer that drives the nearest
# register under its old clock net. It is fed one level above that leaf buffer, so the SRAM is
# clocked with the gated registers that write it rather than later. The buffer is a strong one
# because the pin loads as much as fifty registers.
# Two such buffers legalized beside one macro's clock pins shared a supply rail in the
# register files' channel and read 0.6% of static drop there, so each further buffer of a
# macro starts four rows lower, on rails of its own.
set copies 0
set feeds {}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set buffers_of [dict create]
foreach held $held_clock_pins {
  lassign $held name pin net_name
  set iterm [[$block findInst $name] findITerm $pin]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  dict incr buffers_of $name
  set y [expr {([$box yMin] + [$box yMax]) / 2 - ([dict get $buffers_of $name] - 1) * 4 * $row_height}]

  set nearest NULL
  set nearest_distance inf
  set pending [list [$block findNet $net_name]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach sink [$net getITerms] {
      if {![$sink isInputSignal]} { continue }
      set master [[[$sink getInst] getMaster] getName]
      if {[regexp {^(BUF|INV)} $master]} {
        set output [[[$sink getInst] findITerm Y] getNet]
        if {$output ne "NULL"} { lappend pending $output }
      } elseif {[string match SDF* $master]} {
        set sink_box [$sink getBBox]
        set distance [expr {abs(([$sink_box xMin] + [$sink_box xMax]) / 2 - $x)
          + abs(([$sink_box yMin] + [$sink_box yMax]) / 2 - $y)}]
        if {$distance < $nearest_distance} {
          set nearest $sink
          set nearest_distance $distance
        }
      }
    }
  }
  if {$nearest eq "NULL"} { error "clock: no register under $net_name for $name/$pin" }

  set leaf [$nearest getNet]
  set driver NULL
  foreach candidate [$leaf getITerms] {
    if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
  }
  if {$driver eq "NULL" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
    $iterm connect $leaf
    continue
  }
  # One level up the branch, where the gated registers of the same way are clocked.
  set feed [[$driver findITerm A] getNet]
  foreach candidate [$feed getITerms] {
    set upper [$candidate getInst]
    if {[$candidate isOutputSignal] && [string match BUF* [[$upper getMaster] getName]]} {
      set feed [[$upper findITerm A] getNet]
    }
  }
  set master [$driver getMaster]
  if {[string match BUF* [$master getName]]} { set master [[ord::get_db] findMaster $macro_clock_buffer] }
  set copy [odb::dbInst_create $block $master sram_clock_$copies]
  set net [odb::dbNet_create $block sram_clock_${copies}_net]
  $net setSigType CLOCK
  [$copy findITerm A] connect $feed
  lappend feeds [$feed getName]
  [$copy findITerm Y] connect $net
  $iterm connect $net
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  incr copies
}
puts "clock: [llength $held_clock_pins] SRAM clock pins on the register tree, $copies leaf copies"

# A tree buffer that feeds SRAM clock buffers spread over the macros can be one of the tree's
# small ones: in the bank a BUFx4 feeding five of them over 66 um rose with 117 ps of slew and
# clocked its other branch 40 ps after the rest of the tree. One whose slew passes 60 ps at the
# slow corner takes the SRAM buffers' size.
estimate_parasitics -placement
foreach name [lsort -unique $feeds] {
  foreach candidate [[$block findNet $name] getITerms] {
    set upper [$candidate getInst]
    if {![$candidate isOutputSignal] || ![string match BUF* [[$upper getMaster] getName]]} { continue }
    set slew [get_property [get_pins [$upper getName]/Y] slew_max]
    if {$slew > 60 && [[$upper getMaster] getName] ne $macro_clock_buffer} {
      puts "clock: [$upper getName] feeds SRAM clock buffers at [format %.1f $slew] ps, now $macro_clock_buffer"
      replace_cell [$upper getName] $macro_clock_buffer
    }
  }
}
detailed_placement
global_connect
balance_clock_tree $clock_max_skew
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ni $plain_clock_pin_masters} { continue }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { $net setNonDefaultRule NULL }
  }
}

# CLOCK PIN DELAYS
# A partition listed in clock_pin_delays takes that many buffers in front of its clock pin, so
# that it is clocked later than the tree balanced it.
if {![info exists clock_pin_delays]} { set clock_pin_delays {} }
foreach {part count} $clock_pin_delays {
  set box [[[$block findInst $part] findITerm core_clk] getBBox]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
  for {set stage 0} {$stage < $count} {incr stage} {
    insert_buffer -load_pins [get_pins $part/core_clk] -buffer_cell BUFx8_ASAP7_75t_R -location $location \
      -buffer_name clock_delay_${part}_$stage -net_name clock_delay_${part}_$stage
  }
}
if {$clock_pin_delays ne {}} {
  detailed_placement
  global_connect
}

# CONSTRAINTS AFTER THE TREE
# The port budgets count from the mean arrival at the registers once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -digits 1
report_clock_skew -digits 1
report_corners tree

# TIMING REPAIR
with_scan_enable_live { repair_design_held_ports -slew_margin $slew_margin }
# The enable tree takes repair_design's buffers for slew, and is then held, since
# repair_timing removes buffers that it reads as needless under case analysis.
hold_scan_enable
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_connect
release_scan_enable

# REPORTS
estimate_parasitics -placement
report_corners cts
report_clock_latency -digits 1
report_clock_skew -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

# SAVE
write_db $build/5_cts.odb
write_def $build/5_cts.def
