read_db $::env(INPUT)
source $::env(PATCH)
write_db $::env(OUTPUT)

# The netlist for the comparison with the base leaves out taps, fill and decaps.
if {[info exists ::env(NETLIST)]} {
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { lappend physical [$master getName] }
    }
  }
  write_verilog -remove_cells $physical $::env(NETLIST)
}
