set flow_dir [file dirname [info script]]
set design $::env(DESIGN)
set build $::env(BUILD)
set level_lefs {}
set level_libs {}
source $flow_dir/common.tcl
source $flow_dir/$design.tcl
set_thread_count $::env(THREADS)

read_db $::env(INPUT)

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# GRID
plan_grid
pdngen
# A partition is fed at its pins, the top at the chip grid's feed points.
set feeds [expr {$abstract ? {} : {-dont_require_terminals}}]
check_power_grid -net VDD -floorplanning {*}$feeds
check_power_grid -net VSS -floorplanning {*}$feeds

# SAVE
write_db $build/3_pdn.odb
write_def $build/3_pdn.def
