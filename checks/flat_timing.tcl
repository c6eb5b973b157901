set check_dir [file dirname [file normalize [info script]]]
set flow_dir [file join [file dirname $check_dir] flow]
source $flow_dir/common.tcl
set corner $::env(CORNER)
set mode $::env(MODE)
set build_root $::env(BUILD)
set spef_dir $::env(SPEF_DIR)
set label "flat $mode $corner"
set_thread_count $::env(THREADS)

proc give_up {message} {
  puts "FAIL $::label: $message"
  exit 1
}

proc times {count} { expr {$count == 1 ? "once" : "$count times"} }

proc figure {value what} {
  if {![string is double -strict $value]} { give_up "unparsed $what: '$value'" }
  return $value
}

# A tool error while reading the inputs fails the run with the input named.
proc attempt {what script} {
  if {[catch {uplevel 1 $script} message]} { give_up "$what: $message" }
}

proc signed {value} { format %+.1f $value }

# INPUTS
# A case of tests/cases/flat_timing may change any of these before they are read.
set top aweigh_dir
set partitions {dir_bank 4 dir_tracker 1}
set netlists [dict create]
set spefs [dict create]
foreach level [concat $top [dict keys $partitions]] {
  dict set netlists $level $build_root/$level/7_finish.v
  dict set spefs $level $spef_dir/$level.spef
}
set sdc constraints/$top.$mode.sdc
set extra_sdc {}
if {[info exists ::env(CASE)]} { source $::env(CASE) }

if {![info exists libs($corner)]} { give_up "no corner $corner" }
foreach file [concat $libs($corner) [dict values $netlists] [dict values $spefs] $sdc $extra_sdc] {
  if {![file readable $file]} { give_up "no file $file" }
}

# LIBERTY
foreach lib $libs($corner) { attempt "Liberty $lib" { read_liberty $lib } }

# NETLISTS
# The top's netlist holds the partitions as instances, and each partition's netlist supplies
# the module. Fill, decap and tap cells have no Liberty and link as empty boxes. Any other
# cell without Liberty would drop its paths unseen, so the check stops on it.
set physical_cells [concat $fill_cells $tap_cell]
set missing {}
dict for {level netlist} $netlists {
  attempt "netlist $netlist" { read_verilog $netlist }
  set handle [open $netlist]
  set text [read $handle]
  close $handle
  foreach {line type} [regexp -all -inline -line {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+\S+\s*\(} $text] {
    if {$type in {module input output inout wire} || [dict exists $partitions $type]} continue
    if {$type in $physical_cells || $type in $missing} continue
    if {[llength [get_lib_cells -quiet */$type]] == 0} { lappend missing $type }
  }
}
if {[llength $missing]} { give_up "cells without Liberty at $corner: [join $missing {, }]" }
attempt "link of $top" { link_design $top }

# PARASITICS
# Both levels number their nets alike (_01234_), so a SPEF of the wrong level would still
# annotate thousands of nets. Each file must name its level in *DESIGN, and the reader may
# print nothing but its notes of time and memory.
set failures {}

proc spef_design {file} {
  set handle [open $file]
  set design ""
  for {set count 0} {$count < 40 && [gets $handle line] >= 0} {incr count} {
    if {[regexp {^\*DESIGN\s+"([^"]*)"} $line -> design]} break
  }
  close $handle
  return $design
}

proc read_parasitics {what level file args} {
  set design [spef_design $file]
  if {$design ne $level} { give_up "SPEF of $what: $file is written for '$design', not $level" }
  attempt "SPEF of $what" { with_output_to_variable text { read_spef {*}$args $file } }
  set lines [lsearch -all -inline -not -regexp [lsearch -all -inline -regexp [split $text \n] {\S}] {^\[INFO }]
  puts "spef: $what from $file, [llength $lines] warnings"
  if {[llength $lines]} {
    lappend ::failures "SPEF of $what: the reader warned [times [llength $lines]], first '[string trim [lindex $lines 0]]'"
  }
}

read_parasitics $top $top [dict get $spefs $top]
set regions {}
dict for {level count} $partitions {
  set instances [lsort [lmap cell [get_cells -quiet -filter "ref_name == $level" *] { get_full_name $cell }]]
  if {[llength $instances] != $count} {
    give_up "expected $count instances of $level in $top, found [llength $instances]"
  }
  foreach instance $instances {
    read_parasitics $instance $level [dict get $spefs $level] -path $instance
    lappend regions $instance
  }
}

# ANNOTATION
# A driver without parasitics counts only where it has a load. Outputs left open (carry
# outputs of full adders, unread register file bits) have no metal, so the extraction writes
# no net for them.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set section ""
set annotation_counts {}
set loaded {}
set open_drivers 0
foreach line [split $annotation \n] {
  if {[string trim $line] eq ""} continue
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count section]} {
    dict set annotation_counts $section $count
    continue
  }
  if {$section eq "" || ![regexp {^\s+(\S+)$} $line -> name]} { give_up "unparsed annotation line: $line" }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { set pin [get_ports -quiet $name] }
  if {$pin eq ""} { give_up "unannotated driver $name not found" }
  # The loads are taken from the net, since a walk from the driver pin stops at a partition's
  # port and a net's own pins leave out the other levels.
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && [llength [get_fanout -from $net -pin_levels 1]]} {
    lappend loaded "$name ($section)"
  } else {
    incr open_drivers
  }
}
foreach section {unannotated "partially unannotated"} {
  if {![dict exists $annotation_counts $section]} { give_up "no count of $section drivers" }
}
puts "annotation: [dict get $annotation_counts unannotated] drivers unannotated,\
  [dict get $annotation_counts {partially unannotated}] partly, $open_drivers of them open, [llength $loaded] loaded"
foreach name [lrange $loaded 0 19] { puts "  unannotated load: $name" }
if {[llength $loaded]} { lappend failures "[llength $loaded] loaded drivers unannotated" }

# CONSTRAINTS
# The ports are timed against the registers that the top's own session chose (port_reference.tcl).
if {![info exists ::env(PORT_REFERENCE)] || ![file readable $::env(PORT_REFERENCE)]} { give_up "no port reference" }
source $::env(PORT_REFERENCE)
set ::clock_tree_built 1
attempt "constraints $sdc" { read_sdc $sdc }
# The partitions time their SRAMs, which have a typical view only, at twice the cells' derate.
# The top's constraints name no SRAM, so the same derate is set here.
foreach master $sram_masters {
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$master]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$master]
}
foreach file $extra_sdc { attempt "constraints $file" { read_sdc $file } }
set_propagated_clock [all_clocks]

# TIMING UPDATE
# The first update warns of nets without parasitics. It runs here, outside the reports that
# are read back, so its warnings reach the log, where the run's warning gate finds them.
puts "timing update: [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps of setup slack"

# UNCONSTRAINED INPUTS AND ENDPOINTS
# An input without a delay leaves its paths untimed while their endpoints stay timed by other
# paths, so such an input fails unless a path bound times it (the resets). The setup check
# lists input ports that drive nothing (the unused low bits of the request flits and of the
# memory response) among its endpoints, and these are counted apart.
proc setup_check {option pattern} {
  with_output_to_variable text { check_setup -verbose $option }
  set names {}
  set listed 0
  foreach line [split $text \n] {
    if {[string trim $line] eq ""} continue
    if {[regexp "^Warning: There (?:are|is) (\\d+) $pattern\\.\$" $line -> listed]} continue
    if {![regexp {^\s+(\S+)$} $line -> name]} { give_up "unparsed setup check line: $line" }
    lappend names $name
  }
  if {[llength $names] != $listed} { give_up "setup check counted $listed and listed [llength $names] ($option)" }
  return $names
}

proc unused_input {name} {
  set port [get_ports -quiet $name]
  if {$port eq "" || [get_property $port direction] ne "input"} { return 0 }
  set net [get_nets -quiet -of_objects $port]
  expr {$net eq "" || [llength [get_fanout -from $net -pin_levels 1]] == 0}
}

set undelayed {}
set bounded_inputs {}
foreach name [setup_check -no_input_delay {input ports? missing set_input_delay}] {
  if {[unused_input $name]} continue
  set paths [find_timing_paths -path_delay max -from [get_ports $name] -group_path_count 1]
  if {[llength $paths]} {
    figure [get_property [lindex $paths 0] slack] "slack from $name"
    lappend bounded_inputs $name
  } else {
    lappend undelayed $name
  }
}
puts "inputs without delay: [llength $undelayed], apart from [llength $bounded_inputs] timed by a path bound\
  ([join $bounded_inputs {, }])"
foreach name [lrange $undelayed 0 19] { puts "  no input delay: $name" }
if {[llength $undelayed]} { lappend failures "[llength $undelayed] inputs without delay" }

# The first stage of each reset synchronizer is listed as well, since its hold is cut. It
# counts apart where every start of its fanin is such a bounded input and its late path is timed.
set unconstrained {}
set unused_inputs 0
set reset_stages 0
foreach name [setup_check -unconstrained_endpoints {unconstrained endpoints?}] {
  if {[unused_input $name]} {
    incr unused_inputs
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set starts [lmap start [get_fanin -to $pin -startpoints_only] { get_full_name $start }]
    set outside 0
    foreach start $starts {
      if {$start ni $bounded_inputs} { incr outside }
    }
    set late [find_timing_paths -path_delay max -to $pin -group_path_count 1]
    if {[llength $starts] && !$outside && [llength $late]} {
      figure [get_property [lindex $late 0] slack] "slack at $name"
      incr reset_stages
      continue
    }
  }
  lappend unconstrained $name
}
puts "unconstrained: [llength $unconstrained] endpoints, apart from $unused_inputs unused inputs\
  and $reset_stages reset synchronizer stages"
foreach name [lrange $unconstrained 0 19] { puts "  unconstrained: $name" }
if {[llength $unconstrained]} { lappend failures "[llength $unconstrained] unconstrained endpoints" }

# SLACK BY CLOCK
# Paths are taken by the clock that captures them, so crossings bounded by set_max_delay
# count with their capturing clock.
proc worst_path {side targets} {
  set worst ""
  foreach path [find_timing_paths -path_delay $side -to $targets -group_path_count 1] {
    set slack [figure [get_property $path slack] "$side slack"]
    if {$worst eq "" || $slack < [get_property $worst slack]} { set worst $path }
  }
  return $worst
}

proc path_ends {path} {
  return "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
}

set overall {}
puts [format "%-12s %-6s %10s %8s  %s" clock check "slack ps" failing "worst path"]
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
  foreach {side check} {max setup min hold} {
    set worst [worst_path $side [get_clocks $clock]]
    if {$worst eq ""} { give_up "$clock has no $check path" }
    set slack [get_property $worst slack]
    set ends {}
    foreach path [find_timing_paths -path_delay $side -to [get_clocks $clock] -group_path_count 1000000 \
        -endpoint_path_count 1 -slack_max 0] {
      if {[figure [get_property $path slack] "$clock $check slack"] < 0} {
        dict set ends [get_full_name [get_property $path endpoint]] 1
      }
    }
    puts [format "%-12s %-6s %10.1f %8d  %s" $clock $check $slack [dict size $ends] [path_ends $worst]]
    if {$slack < 0} { lappend failures "$clock $check [signed $slack] ps at [dict size $ends] endpoints" }
    if {![dict exists $overall $check] || $slack < [get_property [dict get $overall $check] slack]} {
      dict set overall $check $worst
    }
  }
}

# SLACK BY REGION
# The worst slack at the endpoints inside each partition instance and in the top's own logic,
# for comparison with each level timed alone.
set endpoints [dict create]
foreach pin [concat [all_registers -data_pins] [all_outputs]] {
  set name [get_full_name $pin]
  set region $top
  foreach instance $regions {
    if {[string match $instance/* $name]} {
      set region $instance
      break
    }
  }
  dict lappend endpoints $region $pin
}
puts [format "%-12s %12s %12s" region "setup ps" "hold ps"]
foreach region [concat $top $regions] {
  if {![dict exists $endpoints $region]} { give_up "no endpoints in $region" }
  set row {}
  foreach side {max min} {
    set worst [worst_path $side [dict get $endpoints $region]]
    lappend row [expr {$worst eq "" ? "-" : [format %.1f [get_property $worst slack]]}]
  }
  puts [format "%-12s %12s %12s" $region {*}$row]
}

# WORST PATHS
foreach check {setup hold} {
  set worst [dict get $overall $check]
  puts "worst $check [signed [get_property $worst slack]] ps: [path_ends $worst]"
}
foreach {check side} {setup max hold min} {
  report_checks -path_delay $side -to [get_property [dict get $overall $check] endpoint] \
    -format full_clock -fields {slew cap fanout} -digits 1
}

# VERDICT
set summary {}
foreach check {setup hold} {
  lappend summary "$check [signed [get_property [dict get $overall $check] slack]] ps"
}
lappend summary "[llength $unconstrained] unconstrained" "[llength $undelayed] undelayed" "[llength $loaded] unannotated"
if {[llength $failures]} {
  puts "FAIL $label: [join $failures {; }]"
  exit 1
}
puts "PASS $label: [join $summary {, }]"
