set scan_flop {^SDF[HL]x[0-9]+_ASAP7_75t_(R|L|SL)$}
set plain_flop {^(DFF|DHL|DLL)[A-Za-z0-9]*_ASAP7_75t_(R|L|SL)$}
# A repair may use a clock inverter (CKINVDC) on a data net, the scan path included.
set repeater {^(BUF|HB|INV|CKINVDC)[A-Za-z0-9]*_ASAP7_75t_(R|L|SL)$}

proc give_up {message} {
  puts "FAIL $::level: $message"
  exit 2
}

proc few {names} {
  set text [join [lrange $names 0 4] ", "]
  if {[llength $names] > 5} { append text ", ... ([llength $names] in all)" }
  return $text
}

# ARGUMENTS
set level [lindex $argv 0]
set netlist [lindex $argv 1]
set output [lindex $argv 2]
if {[llength $argv] < 3} { give_up "usage: scan_trace.tcl LEVEL NETLIST OUTPUT \[-record LOG\] \[-block MODULE CHAINS\]..." }
set record ""
set blocks [dict create]
for {set index 3} {$index < [llength $argv]} {incr index} {
  switch -- [lindex $argv $index] {
    -record {
      set record [lindex $argv [incr index]]
    }
    -block {
      set module [lindex $argv [incr index]]
      dict set blocks $module [lindex $argv [incr index]]
    }
    default { give_up "unknown argument [lindex $argv $index]" }
  }
}

# A block's chains come from its own trace: input index, length, inversion and output index.
set block_chains [dict create]
dict for {module path} $blocks {
  if {![file readable $path]} { give_up "cannot read the chains of $module ($path)" }
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[llength $line] != 4 || ![string is integer -strict [lindex $line 0]]} { give_up "$path: unreadable line '$line'" }
    lassign $line index length inversion out
    dict set block_chains $module $index [list $length $inversion $out]
  }
  close $file
}

# PARSE
# A bus connection is a net, a bit, a part or a concatenation of them, most
# significant bit first.
proc bits {expression} {
  set expression [string trim $expression]
  if {[string index $expression 0] eq "\{"} {
    set result {}
    foreach item [split [string range $expression 1 end-1] ,] { lappend result {*}[bits $item] }
    return $result
  }
  if {[regexp {^([A-Za-z_][A-Za-z0-9_$]*)\[([0-9]+):([0-9]+)\]$} $expression -> name high low]} {
    set result {}
    set step [expr {$high >= $low ? -1 : 1}]
    for {set bit $high} {$bit != $low + $step} {incr bit $step} { lappend result "$name\[$bit\]" }
    return $result
  }
  if {[regexp {^([A-Za-z_][A-Za-z0-9_$]*)$} $expression] && [dict exists $::buses $expression]} {
    lassign [dict get $::buses $expression] high low
    return [bits "$expression\[$high:$low\]"]
  }
  return [list $expression]
}

if {![file readable $netlist]} { give_up "cannot read $netlist" }
set file [open $netlist]
set text [read $file]
close $file

set buses [dict create]
set ports [dict create]
set loads [dict create]
set flops [dict create]
set plain {}
set repeaters [dict create]
set block_insts [dict create]
set modules 0
set cells 0

foreach statement [split $text \;] {
  set statement [string trim $statement]
  if {$statement eq "" || $statement eq "endmodule"} { continue }
  if {[regexp {^(endmodule\s+)?module\s} $statement]} {
    incr modules
    continue
  }
  if {[regexp {^(input|output|wire)\s+(\[([0-9]+):([0-9]+)\]\s+)?(\S+)$} $statement -> kind range high low name]} {
    if {$range ne ""} { dict set buses $name [list $high $low] }
    if {$kind ne "wire"} {
      if {$range eq ""} {
        dict set ports $name $kind
      } else {
        foreach bit [bits "$name\[$high:$low\]"] { dict set ports $bit $kind }
      }
    }
    continue
  }
  if {![regexp {^([A-Za-z_][A-Za-z0-9_]*)\s+(\S+)\s*\((.*)\)$} $statement -> master inst body]} {
    give_up "$netlist: cannot read '[string range $statement 0 80]'"
  }
  incr cells
  set scan [regexp $scan_flop $master]
  set buffer [regexp $repeater $master]
  set block [dict exists $block_chains $master]
  if {[regexp $plain_flop $master]} { lappend plain $inst }
  if {!$scan && !$buffer && !$block} { continue }

  set pins [dict create]
  set rest [regsub -all {\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*([^()]*?)\s*\)} $body ""]
  if {[string trim [string map {, ""} $rest]] ne ""} { give_up "$netlist: cannot read the pins of $inst" }
  foreach {- pin net} [regexp -all -inline {\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*([^()]*?)\s*\)} $body] {
    dict set pins $pin $net
  }

  if {$scan} {
    foreach pin {SI QN} {
      if {![dict exists $pins $pin] || [dict get $pins $pin] eq ""} { set net "" } else { set net [dict get $pins $pin] }
      dict set flops $inst $pin $net
    }
    if {[dict get $flops $inst SI] ne ""} { dict lappend loads [dict get $flops $inst SI] [list flop $inst] }
  } elseif {$buffer} {
    if {![dict exists $pins A] || ![dict exists $pins Y]} { continue }
    dict set repeaters $inst [list [dict get $pins Y] [regexp {^(INV|CKINVDC)} $master]]
    dict lappend loads [dict get $pins A] [list repeater $inst]
  } else {
    set count [dict size [dict get $block_chains $master]]
    foreach pin {scan_in scan_out} {
      if {![dict exists $pins $pin]} { give_up "block $inst has no $pin connection" }
      set nets [bits [dict get $pins $pin]]
      if {[llength $nets] != $count} { give_up "block $inst connects [llength $nets] $pin bits, its chains are $count" }
      dict set block_insts $inst $pin [lreverse $nets]
    }
    dict set block_insts $inst master $master
    set bit 0
    foreach net [dict get $block_insts $inst scan_in] {
      dict lappend loads $net [list block $inst $bit]
      incr bit
    }
  }
}
unset text
if {$modules != 1} { give_up "$netlist holds $modules modules, one expected" }

# TRACE
# From a net, the next stops of a chain lie behind buffers and inverters: a
# flop's SI, a block's scan_in or a scan_out port.
proc stops {net} {
  set found {}
  set pending [list [list $net 0]]
  set seen [dict create]
  while {[llength $pending]} {
    lassign [lindex $pending 0] net parity
    set pending [lrange $pending 1 end]
    if {[dict exists $seen $net]} { continue }
    dict set seen $net 1
    if {[regexp {^scan_out\[([0-9]+)\]$} $net -> index] && [dict exists $::ports $net]} {
      lappend found [list port $index $parity]
    }
    if {![dict exists $::loads $net]} { continue }
    foreach load [dict get $::loads $net] {
      switch [lindex $load 0] {
        flop { lappend found [list flop [lindex $load 1] $parity] }
        block { lappend found [list block [lindex $load 1] $parity [lindex $load 2]] }
        repeater {
          lassign [dict get $::repeaters [lindex $load 1]] next inverting
          lappend pending [list $next [expr {$parity ^ $inverting}]]
        }
      }
    }
  }
  return $found
}

set chains [dict create]
foreach port [dict keys $ports] {
  if {[regexp {^scan_in\[([0-9]+)\]$} $port -> index]} { dict set chains $index {} }
}
if {[dict size $chains] == 0} { give_up "$netlist has no scan_in port" }

set failures {}
set on_chain [dict create]
set members {}
set results {}
set own_counts [dict create]
set total 0
foreach index [lsort -integer [dict keys $chains]] {
  set net "scan_in\[$index\]"
  set last $net
  set length 0
  set own 0
  set inversion 0
  set end ""
  while {1} {
    set next [stops $net]
    if {[llength $next] == 0} {
      lappend failures "chain $index breaks after $last"
      break
    }
    if {[llength $next] > 1} {
      lappend failures "chain $index forks after $last into [few [lmap stop $next { lindex $stop 1 }]]"
      break
    }
    lassign [lindex $next 0] kind object parity bit
    set inversion [expr {$inversion ^ $parity}]
    if {$kind eq "port"} {
      set end $object
      break
    }
    set stop [expr {$kind eq "flop" ? $object : "$object/scan_in\[$bit\]"}]
    if {[dict exists $on_chain $stop]} {
      lappend failures "chain $index runs into $stop, already on chain [dict get $on_chain $stop]"
      break
    }
    dict set on_chain $stop $index
    if {$kind eq "flop"} {
      incr length
      incr own
      set inversion [expr {$inversion ^ 1}]
      lappend members [list $index $length $object]
      set net [dict get $flops $object QN]
      set last "$object/QN"
      if {$net eq ""} {
        lappend failures "chain $index breaks at $object, whose QN is open"
        break
      }
    } else {
      set master [dict get $block_insts $object master]
      if {![dict exists $block_chains $master $bit]} {
        lappend failures "chain $index enters $object/scan_in\[$bit\], which has no chain"
        break
      }
      lassign [dict get $block_chains $master $bit] block_length block_inversion out
      lappend members [list $index [expr {$length + 1}] "$object/scan_in\[$bit\]" $block_length]
      incr length $block_length
      set inversion [expr {$inversion ^ $block_inversion}]
      set net [lindex [dict get $block_insts $object scan_out] $out]
      set last "$object/scan_out\[$out\]"
    }
  }
  if {$end eq ""} { continue }
  if {$end != $index} {
    lappend failures "chain $index runs from scan_in\[$index\] to scan_out\[$end\]"
  }
  if {$length == 0} { lappend failures "chain $index holds no flop" }
  dict set own_counts $index $own
  incr total $length
  lappend results [list $index $length $inversion $end]
}

# COVERAGE
set loose {}
dict for {inst pins} $flops {
  if {![dict exists $on_chain $inst]} { lappend loose $inst }
}
if {[llength $loose]} { lappend failures "[llength $loose] scan flops are on no chain: [few $loose]" }
if {[llength $plain]} { lappend failures "[llength $plain] flops are not scan flops: [few $plain]" }
set block_flops 0
dict for {inst connections} $block_insts {
  set entered [lmap member $members { expr {[string first "$inst/" [lindex $member 2]] == 0 ? [lindex $member 2] : [continue]} }]
  set count [dict size [dict get $block_chains [dict get $connections master]]]
  if {[llength $entered] != $count} {
    lappend failures "[expr {$count - [llength $entered]}] chains of block $inst are on no chain of $level"
  }
  dict for {bit chain} [dict get $block_chains [dict get $connections master]] { incr block_flops [lindex $chain 0] }
}
set expected [expr {[dict size $flops] + $block_flops}]
if {[llength $failures] == 0 && $total != $expected} {
  lappend failures "chains hold $total flops, the level has $expected"
}

# SCAN RECORD
# The scan stage logs the flops that it stitched into each chain, which must
# be what the finished netlist holds.
if {$record ne ""} {
  if {![file readable $record]} { give_up "cannot read the scan record $record" }
  set file [open $record]
  set logged [dict create]
  while {[gets $file line] >= 0} {
    if {[regexp {^scan: chain ([0-9]+) on (\S+), ([0-9]+) flops$} $line -> index clock count]} {
      dict set logged $index $count
    }
  }
  close $file
  if {[dict size $logged] == 0} { lappend failures "the scan record $record lists no chain" }
  dict for {index count} $logged {
    if {![dict exists $own_counts $index]} {
      lappend failures "the scan record lists chain $index, which the netlist does not finish"
    } elseif {[dict get $own_counts $index] != $count} {
      lappend failures "chain $index holds [dict get $own_counts $index] flops of $level, the scan record $count"
    }
  }
  dict for {index count} $own_counts {
    if {$count > 0 && ![dict exists $logged $index]} {
      lappend failures "chain $index holds $count flops of $level, which the scan record does not list"
    }
  }
}

# RESULTS
set file [open $output w]
foreach result $results { puts $file $result }
close $file
set file [open $output.members w]
foreach member $members { puts $file $member }
close $file

set lengths [lmap result $results { lindex $result 1 }]
if {[llength $lengths]} {
  set figures "[llength $results] chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, $total flops in all"
} else {
  set figures "no chain"
}
foreach failure $failures { puts "FAIL $level: $failure" }
if {[llength $failures]} { exit 1 }
puts "PASS $level: $figures"
