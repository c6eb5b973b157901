# PLATFORM
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list $platform/lef/fakeram7_128x64.lef $platform/lef/fakeregfile_64x64.lef]
set rc_tcl $platform/setRC.tcl
set rcx_rules $platform/rcx_patterns.rules
set tracks_tcl $platform/openRoad/make_tracks.tcl
set stream_tech $platform/KLayout/asap7.lyt
set cell_gds [list \
  $platform/gds/asap7sc7p5t_28_R_220121a.gds \
  $platform/gds/asap7sc7p5t_28_L_220121a.gds \
  $platform/gds/asap7sc7p5t_28_SL_220121a.gds]
# The SRAM views are abstracts with no layout, so they stream as empty cells.
set empty_cells {fakeram7_128x64|fakeregfile_64x64}

# LIBERTY BY CORNER
# Each corner lists RVT, LVT and SLVT, as the netlist mixes all three. The SRAM macros
# have a typical view only, so every corner reads that one.
set corner_tags {slow SS fast FF typical TT}
set macro_libs [list $lib_dir/fakeram7_128x64.lib $lib_dir/fakeregfile_64x64.lib]
foreach {corner tag} $corner_tags {
  set libs($corner) {}
  foreach vt {RVT LVT SLVT} {
    lappend libs($corner) \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  set libs($corner) [concat $libs($corner) $macro_libs]
}

# CELLS
# Weak xp and x1p5 sizes crowd their pins. Flops without a scan twin and latches stay out,
# and scan flops and clock gates come only from the scan swap and the RTL.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQN* DHLx* DLLx* SDF* ICG*}
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set tie_high {TIEHIx1_ASAP7_75t_R H}
set tie_low {TIELOx1_ASAP7_75t_R L}
# Fill comes in each threshold flavour, since a gap takes the implant of its neighbours.
set fill_cells {}
foreach vt {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}

# FLOORPLAN AND GRID
set tap_distance 25
set pin_layers {horizontal M4 vertical M5}

# PLACEMENT
set min_routing_layer M2
set min_clock_layer M4

# CLOCK TREE
# M5 carries the trunks, since the platform's clock estimate is about 2.7 times its resistance.
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set clock_root_buffer BUFx12_ASAP7_75t_R
set macro_clock_buffer BUFx12_ASAP7_75t_R
set hold_buffer BUFx2_ASAP7_75t_R
set clock_max_skew 30
# Blocks whose clock pins take their leaf net without the tree's wide rule
set plain_clock_pin_masters {}
set macro_clock_pins {clk rclk wclk}
# Hold inside a partition reads 4 to 6 ps worse in flat timing than alone, so every level keeps 10 ps.
set hold_margin 10
set setup_margin 5
# The routed repair stage runs where a corner's setup slack falls below this floor, or hold
# slack below zero. A level whose paths read worse in flat timing than alone raises it.
set routed_setup_floor 0
# Extraction reads slews a few percent above the estimates that repair_design works from.
set slew_margin 10

# ROUTING
set antenna_margin 30
set routing_adjustment 0.10
set route_setup_reach 0.02

# CORNERS OF THE LATER STAGES
# Setup is repaired at the slow corner and hold at the fast one, so both are loaded from the
# clock tree on. A partition has no views of its own partitions.
set repair_corners {slow fast}
set sram_masters {fakeram7_128x64 fakeregfile_64x64}

proc level_views {corner} {
  return {}
}

proc read_corners {} {
  define_corners {*}$::repair_corners
  foreach corner $::repair_corners {
    foreach lib [concat $::libs($corner) [level_views $corner]] {
      if {![file exists $lib]} { error "no Liberty $lib" }
      read_liberty -corner $corner $lib
    }
  }
}

# One path comes back for each path group, in no order of slack.
proc worst_slack {side corner} {
  set worst ""
  foreach path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}

proc report_corners {stage} {
  foreach corner $::repair_corners {
    foreach {side check} {max setup min hold} {
      set worst [worst_slack $side $corner]
      puts [format "%s: %s %s worst slack %s" $stage $corner $check [expr {$worst eq "" ? "none" : $worst}]]
    }
  }
  foreach side {max min} { report_tns -$side -digits 1 }
}

# The scan enable tree from placement: its nets and buffers, from the port down.
proc scan_enable_network {} {
  set port [[ord::get_db_block] findBTerm scan_en]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} { error "no scan_en net" }
  set nets {}
  set buffers {}
  set pending [list [$port getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend nets [$net getName]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} { continue }
      lappend buffers [$inst getName]
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} { lappend pending $output }
    }
  }
  return [list $nets $buffers]
}

# Under case analysis the scan enable is a constant with no slew, so repair_design and the
# limit counts would pass its tree by. At the levels that set live_enable_repair they run with
# the case lifted, and the mode's value is then set again.
set live_enable_repair 0
proc with_scan_enable_live {script} {
  if {!$::live_enable_repair} { return [uplevel 1 $script] }
  unset_case_analysis [get_ports scan_en]
  set status [catch {uplevel 1 $script} result]
  set_case_analysis $::scan_en_value [get_ports scan_en]
  if {$status} { error $result }
  return $result
}

# The nets of the tree are held, so no repair restructures it. The port's own net stays free
# for repair_design -case_ports to buffer, and the buffers may be resized for slew.
proc hold_scan_enable {} {
  lassign [scan_enable_network] nets buffers
  set nets [lrange $nets 1 end]
  if {[llength $nets]} { set_dont_touch [get_nets $nets] }
  set ::scan_enable_buffers [llength $buffers]
  puts "scan: scan_en tree held, [llength $buffers] buffers"
}

proc release_scan_enable {} {
  lassign [scan_enable_network] nets buffers
  if {[llength $buffers] < $::scan_enable_buffers} {
    error "scan: scan_en tree had $::scan_enable_buffers buffers, now [llength $buffers]"
  }
  unset_dont_touch [get_nets [lrange $nets 1 end]]
}

# Global routing: each overflowing gcell edge leaves a marker in the block's "Global route"
# category. A route that overflows nowhere leaves the markers of the one before, so they are
# cleared first.
proc route_globally {args} {
  set block [ord::get_db_block]
  set markers [$block findMarkerCategory "Global route"]
  if {$markers ne "NULL"} { odb::dbMarkerCategory_destroy $markers }
  global_route {*}$args
  set markers [$block findMarkerCategory "Global route"]
  set edges [expr {$markers eq "NULL" ? 0 : [$markers getMarkerCount]}]
  if {$edges > 0} { error "global route: $edges gcell edges overflow" }
  puts "global route: no overflow"
}

proc report_markers {stage} {
  foreach category [[ord::get_db_block] getMarkerCategories] {
    puts "$stage: [$category getMarkerCount] markers in [$category getName]"
  }
}
