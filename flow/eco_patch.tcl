set flow_dir [file dirname [info script]]
set design $::env(DESIGN)
set build $::env(BUILD)
set level_lefs {}
set level_libs {}
set level_gds {}
source $flow_dir/common.tcl
source $flow_dir/$design.tcl
source $flow_dir/eco_steps.tcl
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
# The base's own extraction serves every net that the ECO leaves alone in the rounds below.
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/base.spef
read_spef $build/base.spef
report_corners base

# EDITS
remove_fillers
set before [net_pins]
set status [placement_status]
set early [register_nets]
global_route -start_incremental
source $::env(PATCH)
set added [new_cells $status]
puts "eco: [llength $added] cells added"

# PLACEMENT
# The global placer moves only the new cells, from the mean places of their connections, with
# the base cells locked and the timing aim on, since the new paths lie between registers far apart.
# With ECO_PLACE set to near, the new cells stay at the mean places of their connections but those
# to registers, and only the legalizer moves them, for new logic whose late inputs and loads lie
# together and whose register inputs come from far off.
set placement [expr {[info exists ::env(ECO_PLACE)] ? $::env(ECO_PLACE) : "global"}]
switch -- $placement {
  global {
    place_near $added
    lock_base $status
    global_placement -incremental -timing_driven -density $place_density -keep_resize_below_overflow 0
    unlock_base $status
  }
  near { place_near $added $early }
  default { error "eco: ECO_PLACE must be global or near, not $placement" }
}
legalize_new $status
foreach inst $added {
  if {![$inst isPlaced]} { error "eco: [$inst getName] is not placed" }
}
puts "placed: [llength $added] new cells legalized, base cells locked"

# ROUTE
set changed [changed_nets $before]
set destroyed [route_changes $build $changed]
puts "routed: [llength $changed] nets changed, $destroyed of them had wires, [marker_count] markers"

# ROUNDS
# Each round times the changed nets on their own extraction and the rest on the base's, and
# repairs only the new cells and the changed nets where a corner misses. A repair opens its own
# incremental global route, and the nets it changed are routed in the same way. ECO_SETUP_MARGIN
# (ps) is the setup slack that a round must reach on these figures, and that the repair aims for,
# since the full extraction reads a few ps worse. ECO_ROUNDS bounds the rounds.
set eco_setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0}]
set eco_rounds [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 3}]
if {$eco_setup_margin > $setup_margin} { set setup_margin $eco_setup_margin }
set rounds 0
while {1} {
  set changed [changed_nets $before]
  time_changed_nets $build $build/base.spef $changed
  set figures [corner_figures incremental]
  set misses 0
  foreach {corner check worst} $figures {
    set floor [expr {$check eq "setup" ? $eco_setup_margin : 0}]
    if {$worst ne "" && $worst < $floor} { incr misses }
  }
  puts "round: $rounds, [llength $changed] changed nets, $misses corner checks missed"
  if {$misses == 0 || $rounds == $eco_rounds} { break }
  incr rounds
  set snapshot [net_pins]
  global_route -start_incremental
  repair_new $status $changed
  set repaired [changed_nets $snapshot]
  set destroyed [route_changes $build $repaired]
  puts "round: $rounds repaired [llength $repaired] nets, [marker_count] markers"
}
set incremental $figures

# FILL
filler_placement $fill_cells
global_connect
check_placement
report_markers finish
set markers [marker_count]
if {$markers > 0} { error "eco: $markers router markers" }
check_power_grid -net VDD {*}[expr {$abstract ? {} : {-dont_require_terminals}}]
check_power_grid -net VSS {*}[expr {$abstract ? {} : {-dont_require_terminals}}]

# SAVE
write_db $build/7_finish.odb
write_def $build/7_finish.def
write_verilog $build/7_finish.v

# The netlist for the comparison with the base leaves out taps, fill and decaps.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $build/7_finish.eq.v

# SIGN-OFF TIMING
# The whole layout extracted again, against the last round's figures.
time_full $build
set full [corner_figures full]
foreach {corner check worst} $full {corner_i check_i inc} $incremental {
  if {$worst ne "" && $inc ne ""} {
    puts [format "finish: %s %s full %.1f ps, incremental %.1f ps, apart %.1f ps" $corner $check $worst $inc \
      [expr {$worst - $inc}]]
  }
}
report_tns -max -digits 1
report_tns -min -digits 1
report_clock_skew -digits 1
report_design_area

# GDS ARGUMENTS
set arguments [list --def $build/7_finish.def --top $design --tech $stream_tech --allow-empty $empty_cells]
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs $level_lefs] { lappend arguments --lef $lef }
foreach gds [concat $cell_gds $level_gds] { lappend arguments --gds $gds }
set file [open $build/7_finish.gds.args w]
puts $file [join $arguments \n]
close $file
