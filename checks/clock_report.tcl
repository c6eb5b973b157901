set check_dir [file dirname [file normalize [info script]]]
set flow_dir [file join [file dirname $check_dir] flow]
set design $::env(DESIGN)
set build $::env(BUILD)
set level_lefs {}
set level_libs {}
source $flow_dir/common.tcl
source $flow_dir/$design.tcl
set corner $::env(CORNER)
set input $::env(INPUT)
set spef $::env(SPEF)
set sdc $::env(SDC)
set_thread_count $::env(THREADS)

proc give_up {message} {
  puts "FAIL clock report $::design $::corner: $message"
  exit 1
}

proc times {count} { expr {$count == 1 ? "once" : "$count times"} }

proc figure {value what} {
  if {![string is double -strict $value]} { give_up "no $what ($value)" }
  return $value
}

# READ
if {![info exists libs($corner)]} { give_up "no corner $corner" }
set liberty [concat $libs($corner) [level_views $corner]]
foreach file [concat $liberty $input $spef $sdc] {
  if {![file readable $file]} { give_up "no file $file" }
}
foreach lib $liberty { read_liberty $lib }
read_db $input

# PARASITICS
# Without its own level's nets the report would time bare pins, so the SPEF must be that
# level's and must annotate every driver that has a load.
set handle [open $spef]
set spef_design ""
for {set count 0} {$count < 40 && [gets $handle line] >= 0} {incr count} {
  if {[regexp {^\*DESIGN\s+"([^"]*)"} $line -> spef_design]} break
}
close $handle
if {$spef_design ne $design} { give_up "$spef is written for '$spef_design'" }
# The reader's notes of time and memory are the only lines it may print.
with_output_to_variable text { read_spef $spef }
set warnings [lsearch -all -inline -not -regexp [lsearch -all -inline -regexp [split $text \n] {\S}] {^\[INFO }]
if {[llength $warnings]} {
  give_up "the SPEF reader warned [times [llength $warnings]], first '[string trim [lindex $warnings 0]]'"
}

with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set loaded 0
set counts 0
foreach line [split $annotation \n] {
  if {[string trim $line] eq ""} continue
  if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers\.$} $line]} {
    incr counts
    continue
  }
  if {![regexp {^\s+(\S+)$} $line -> name]} { give_up "unparsed annotation line: $line" }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { set pin [get_ports -quiet $name] }
  if {$pin eq ""} { give_up "unannotated driver $name not found" }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || $net eq "NULL"} continue
  set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
  incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {$loads} { incr loaded }
}
if {$counts != 2} { give_up "no count of unannotated drivers" }
if {$loaded} { give_up "$loaded loaded drivers without parasitics" }

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# SINKS
# Registers are clocked on the rising source edge. The SRAMs and the partitions count as
# macros with every clock pin of theirs, and clock gates are no sinks.
set macro_masters [concat $sram_masters dir_bank dir_tracker]
set sinks {}

proc sink {clock pin macro} {
  set early [figure [get_property $pin arrival_min_rise] "early arrival at [get_full_name $pin]"]
  set late [figure [get_property $pin arrival_max_rise] "late arrival at [get_full_name $pin]"]
  set slew [figure [get_property $pin slew_max] "slew at [get_full_name $pin]"]
  dict set ::sinks $clock [get_full_name $pin] [list $macro $early $late $slew]
}

foreach clock [all_clocks] {
  set falling [all_registers -fall_clock $clock -clock_pins]
  if {[llength $falling]} { give_up "[llength $falling] registers on the falling edge of [get_name $clock]" }
  foreach pin [all_registers -rise_clock $clock -clock_pins] {
    if {[get_property [get_property $pin instance] ref_name] ni $macro_masters} { sink [get_name $clock] $pin 0 }
  }
}
foreach master $macro_masters {
  foreach instance [get_cells -quiet -filter "ref_name == $master" *] {
    foreach pin [get_pins -quiet -of_objects $instance -filter "is_clock == 1"] {
      foreach clock [get_property $pin clocks] { sink [get_name $clock] $pin 1 }
    }
  }
}
if {![dict size $sinks]} { give_up "no clock reaches a register or macro" }

# PORT REGISTERS
# Registers whose D is reached from an input through logic alone, or whose output reaches an
# output through logic alone. Scan ports reach SI only, so they add none.
set clock_ports [get_ports -quiet [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]]
set inputs [delete_from_list [all_inputs] $clock_ports]
set port_registers {}
foreach pin [get_fanout -from $inputs -endpoints_only] {
  if {[get_property $pin is_port] || [get_property $pin name] ne "D"} continue
  foreach clock_pin [get_pins -quiet -of_objects [get_property $pin instance] -filter "is_register_clock == 1"] {
    dict set port_registers [get_full_name $clock_pin] 1
  }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
  if {![get_property $pin is_port] && [get_property $pin is_register_clock]} {
    dict set port_registers [get_full_name $pin] 1
  }
}

# TABLE
# Latency is the earliest early and the latest late arrival. A port register's arrival is taken
# midway between early and late, as the port budgets take it, and its skew is their spread.
proc span {values} {
  if {![llength $values]} { return {- -} }
  lmap value [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]] { format %.1f $value }
}

set format "%-12s %-6s %-11s %6s %8s %8s %6s %8s %8s %7s %6s %7s"
puts [format $format level corner clock regs "lat min" "lat max" macros "lat min" "lat max" slew ports skew]
dict for {clock pins} $sinks {
  set early {}
  set late {}
  set macro_early {}
  set macro_late {}
  set slews {}
  set port_times {}
  dict for {pin values} $pins {
    lassign $values macro pin_early pin_late slew
    lappend slews $slew
    if {$macro} {
      lappend macro_early $pin_early
      lappend macro_late $pin_late
      continue
    }
    lappend early $pin_early
    lappend late $pin_late
    if {[dict exists $port_registers $pin]} { lappend port_times [expr {($pin_early + $pin_late) / 2}] }
  }
  set skew [expr {[llength $port_times] ? [format %.1f [expr {[tcl::mathfunc::max {*}$port_times] \
    - [tcl::mathfunc::min {*}$port_times]}]] : "-"}]
  puts [format $format $design $corner $clock [llength $early] [lindex [span $early] 0] [lindex [span $late] 1] \
    [llength $macro_early] [lindex [span $macro_early] 0] [lindex [span $macro_late] 1] \
    [format %.1f [tcl::mathfunc::max {*}$slews]] [llength $port_times] $skew]
}
puts "note: times in ps, latency over register and macro clock pins, slew the worst at any of them,\
  skew the spread of mean arrivals at the registers next to the ports"
