set physical {^(TAPCELL|FILLER|FILLERxp5|DECAPx[0-9]+)_ASAP7_75t_(R|L|SL)$}
set threshold {^([A-Za-z0-9]+)_ASAP7_75t_(L|SL)$}

if {[llength $argv] < 2} {
  puts stderr "usage: gls_netlist.tcl OUTPUT NETLIST..."
  exit 2
}
set inputs [lrange $argv 1 end]
set output [open [lindex $argv 0] w]
fconfigure $output -buffersize 1048576

foreach netlist $inputs {
  if {![file readable $netlist]} {
    puts stderr "cannot read $netlist"
    exit 2
  }
  set file [open $netlist]
  fconfigure $file -buffersize 1048576
  set modules 0
  set dropped 0
  set mapped 0
  while {[gets $file line] >= 0} {
    if {[regexp {^module } $line]} { incr modules }

    # Physical-only cells have no function and are left out.
    if {[regexp {^ ([A-Za-z0-9_]+) (\S+) \(\);$} $line -> master]} {
      if {[regexp $physical $master]} {
        incr dropped
        continue
      }
    }

    # The kit models only its RVT cells. LVT and SLVT cells have the same
    # functions, so they are simulated as their RVT twins.
    if {[regexp {^ ([A-Za-z0-9_]+) (.*)$} $line -> master rest] && [regexp $threshold $master -> base]} {
      set line " ${base}_ASAP7_75t_R $rest"
      incr mapped
    }
    puts $output $line
  }
  close $file
  if {$modules == 0} {
    puts stderr "$netlist holds no module"
    exit 2
  }
  puts "$netlist: $modules modules, $dropped physical cells left out, $mapped cells mapped to RVT"
}
close $output
