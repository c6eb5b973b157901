set check_dir [file dirname [file normalize [info script]]]
set flow_dir [file join [file dirname $check_dir] flow]
set case $::env(CASE)
set output $::env(OUTPUT)
set build_root $::env(BUILD)
set level [file tail [file dirname $case]]

# CASE
# A case sets the stage whose layout it spoils and the line the check must
# print, and edits the layout in its inject procedure.
proc finish {path} {}
source $case
foreach name {stage expect} {
  if {![info exists $name]} { error "$case does not set $name" }
}

# GOOD LAYOUT
set ::env(BUILD) $build_root/$level
set level_lefs {}
set level_libs {}
source $flow_dir/common.tcl
source $flow_dir/$level.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs $level_lefs] { read_lef $lef }
set layouts [dict create floorplan $build_root/$level/2_floorplan.def place $build_root/$level/4_place.def]
read_def [dict get $layouts $stage]

# BAD LAYOUT
inject [ord::get_db_block]
file mkdir $output
set bad $output/$stage.def
write_def $bad
finish $bad
dict set layouts $stage $bad

# A case may also change the level's flow settings, in a copy of flow/.
set environment "LEVEL=$level BUILD=$build_root/$level FLOORPLAN_DEF=[dict get $layouts floorplan] PLACE_DEF=[dict get $layouts place]"
if {[info exists flow_settings]} {
  file mkdir $output/flow
  foreach script [glob $flow_dir/*.tcl] { file copy -force $script $output/flow }
  set file [open $output/flow/$level.tcl a]
  dict for {name value} $flow_settings { puts $file [list set $name $value] }
  close $file
  append environment " FLOW_DIR=$output/flow"
}
set file [open $output/check.env w]
puts $file $environment
close $file
set file [open $output/expect w]
puts $file $expect
close $file
