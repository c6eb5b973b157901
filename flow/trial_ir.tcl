set design $::env(DESIGN)
set build $::env(BUILD)
set level_lefs {}
set level_libs {}
source flow/common.tcl
source flow/$design.tcl

foreach lib [concat $libs(slow) $level_libs] { read_liberty $lib }
read_db $build/4_place.odb
read_sdc $::env(SDC)
source $rc_tcl

# MACRO POWER
# The specification counts each 128x64 SRAM at 2.5 mW, whatever its Liberty says.
set macros 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_128x64"} {
    set_pdnsim_inst_power -inst [$inst getName] -power 0.0025
    incr macros
  }
}
puts "ir trial: $macros macros at 2.5 mW"

# STATIC DROP
# The bank is fed over its M6 strap pins, as the top will feed it.
set_power_activity -global -activity 0.1
report_power
foreach net {VDD VSS} {
  analyze_power_grid -net $net -source_type STRAPS -voltage_file $build/trial_ir.$net.csv
}
