set flow_dir [file dirname [info script]]
set design $::env(DESIGN)
set build $::env(BUILD)
set stage $::env(STAGE)
set level_lefs {}
set level_libs {}
source $flow_dir/common.tcl
source $flow_dir/$design.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs $level_lefs] { read_lef $lef }
read_def $build/$stage.def

# Supply straps are drawn only for the grid stage, signal wires never.
set grid [expr {$stage eq "3_pdn" ? "true" : "false"}]
set width [expr {$design eq "aweigh_dir" ? 4000 : 1600}]
if {[info exists ::env(PICTURE_WIDTH)]} { set width $::env(PICTURE_WIDTH) }
set image $build/$stage.png
if {[info exists ::env(PICTURE)]} { set image $::env(PICTURE) }
save_image -width $width \
  -display_option [list Nets/Power $grid] \
  -display_option [list Nets/Ground $grid] \
  -display_option {Instances/Physical/* false} \
  -display_option [list "Misc/Scale bar" true] \
  $image
