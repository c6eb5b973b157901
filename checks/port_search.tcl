set check_dir [file dirname [file normalize [info script]]]
source [file join [file dirname $check_dir] flow common.tcl]
set design $::env(DESIGN)
set netlist $::env(NETLIST)
set sdc $::env(SDC)
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set sample $::env(SAMPLE)
set output $::env(OUTPUT)
set label "port search $design"

proc give_up {message} {
  puts "FAIL $::label: $message"
  exit 1
}

proc seconds {script} {
  set start [clock milliseconds]
  uplevel 1 $script
  expr {([clock milliseconds] - $start) / 1000.0}
}

# READ
foreach file [concat $libs(slow) $netlist $spef $sdc] {
  if {![file readable $file]} { give_up "no file $file" }
}
# openroad links against the LEF views, and sta needs none.
set load_time [seconds {
  if {[llength [info commands read_lef]]} {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
  }
  foreach lib $libs(slow) { read_liberty $lib }
  read_verilog $netlist
  if {[catch { link_design $design } message]} { give_up "link: $message" }
}]

set spef_time 0
if {$spef ne ""} {
  set spef_time [seconds { read_spef $spef }]
  set ::clock_tree_built 1
}

# Placed and routed netlists hold their clock tree, and a synthesized one is timed with ideal clocks.
set sdc_time [seconds {
  if {[catch { read_sdc $sdc } message]} { give_up "constraints: $message" }
  if {$spef ne ""} { set_propagated_clock [all_clocks] }
}]

# FIRST UPDATE
set update_time [seconds { report_worst_slack -max -digits 1 }]
# Fill, decap and tap cells carry no timing and are not counted.
set cells [llength [get_cells -filter "ref_name !~ FILLER* && ref_name !~ DECAP* && ref_name !~ TAPCELL*" *]]
set ports [lsort [lmap port [get_ports *] { get_full_name $port }]]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set traced {}
foreach name $ports {
  if {$name ni $clock_ports} { lappend traced $name }
}
puts "design $design: $cells cells, [llength $ports] ports, [llength $traced] traced"
puts "load $load_time s, spef $spef_time s, sdc $sdc_time s, first update $update_time s"

# SAMPLE
# SAMPLE is a count, taken at an even stride through the sorted names so that every bus
# is represented in proportion, or a list of port names.
if {[string is integer -strict $sample]} {
  if {$sample < 1} { give_up "sample of $sample ports" }
  set stride [expr {double([llength $traced]) / $sample}]
  set chosen {}
  for {set index 0} {$index < $sample} {incr index} {
    lappend chosen [lindex $traced [expr {int(($index + 0.5) * $stride)}]]
  }
} else {
  set chosen $sample
  foreach name $chosen {
    if {$name ni $traced} { give_up "no traced port $name" }
  }
}

# SEARCHES
# Each trace first drops every arrival, so that it searches the whole netlist, and then
# reports the port's own paths.
set handle [open $output w]
puts $handle "port\tdirection\tsearch_s\tfound"
set total 0
foreach name $chosen {
  set port [get_ports $name]
  set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  set time [seconds {
    sta::arrivals_invalid
    with_output_to_variable text {
      report_worst_slack -max
      report_worst_slack -min
      report_checks $side $port -unconstrained -path_delay min_max -format end
    }
  }]
  set total [expr {$total + $time}]
  set row [list $name [get_property $port direction] $time [expr {[string first "No paths found" $text] < 0}]]
  puts $handle [join $row \t]
  flush $handle
  puts [join $row "  "]
}
close $handle

if {![llength $chosen]} { give_up "no port searched" }
set mean [expr {$total / [llength $chosen]}]
puts [format "RESULT %s cells=%d ports=%d traced=%d first_update_s=%.1f per_port_s=%.2f sampled=%d" \
  $design $cells [llength $ports] [llength $traced] $update_time $mean [llength $chosen]]
