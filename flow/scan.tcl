set scan_max_chain 390
set scan_band 10.0
set scan_fanout 24
set scan_buffer BUFx4f_ASAP7_75t_R
set scan_root_buffer BUFx12f_ASAP7_75t_R
set scan_first_stage *first_stage*

proc scan_port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "scan: no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc scan_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  return $loads
}

proc scan_output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

# SWAP
# Each flop becomes its scan twin of the same drive and threshold. The twin
# has QN only, like the flops that synthesis is allowed to use. SE and SI stay
# open until the stitch, so the first placement sees no 5,000-pin enable net.
proc scan_swap_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set swapped 0
  set refused {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_(ASAP7_75t_[A-Z]+)$} $master -> drive suffix]} {
      if {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} { lappend refused "[$inst getName] $master" }
      continue
    }
    set twin [$db findMaster SDFHx${drive}_$suffix]
    if {$twin eq "NULL"} {
      lappend refused "[$inst getName] $master"
      continue
    }
    set name [$inst getName]
    set new [odb::dbInst_create $block $twin ${name}_scan]
    foreach pin {D CLK QN} {
      set iterm [$inst findITerm $pin]
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        $iterm disconnect
        [$new findITerm $pin] connect $net
      }
    }
    odb::dbInst_destroy $inst
    $new rename $name
    incr swapped
  }
  if {[llength $refused]} {
    error "scan: [llength $refused] registers have no scan twin, such as [lrange $refused 0 4]"
  }
  puts "scan: $swapped flops swapped for scan flops"
}

# DOMAINS
proc scan_clock_port {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver [scan_driver $net]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} { set iterm [$inst findITerm A] }
    if {$iterm eq "NULL"} { return "" }
  }
  return ""
}

# A free chain is a scan_out port that synthesis left on a tie cell, through
# port buffers or not.
proc scan_free_chains {} {
  set block [ord::get_db_block]
  set free {}
  for {set index 0} {[$block findBTerm "scan_out\[$index\]"] ne "NULL"} {incr index} {
    set net [[$block findBTerm "scan_out\[$index\]"] getNet]
    set tied 0
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
      set driver [scan_driver $net]
      if {$driver eq "NULL"} { set tied 1; break }
      set inst [$driver getInst]
      if {[string match TIE* [[$inst getMaster] getName]]} { set tied 1; break }
      set input [$inst findITerm A]
      if {$input eq "NULL" || [llength [$inst getITerms]] > 4} { break }
      set net [$input getNet]
    }
    if {$tied} { lappend free $index }
  }
  return $free
}

proc scan_serpentine {iterms} {
  set keyed {}
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
    set band [expr {int($y / $::scan_band)}]
    set key [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $key $iterm $x $y]
  }
  return [lsort -integer -index 0 [lsort -real -index 1 $keyed]]
}

# STITCH
proc scan_stitch {domains} {
  set block [ord::get_db_block]
  set free [scan_free_chains]
  set wanted 0
  foreach {clock count} $domains { incr wanted $count }
  if {[llength $free] != $wanted} {
    error "scan: [llength $free] free chains in the netlist, $wanted planned"
  }

  set flops [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} { continue }
    set clock [scan_clock_port [$inst findITerm CLK]]
    dict lappend flops $clock $inst
  }
  foreach clock [dict keys $flops] {
    if {![dict exists $domains $clock]} {
      error "scan: [llength [dict get $flops $clock]] flops on clock '$clock', which has no chains"
    }
  }

  set next 0
  foreach {clock count} $domains {
    set insts [expr {[dict exists $flops $clock] ? [dict get $flops $clock] : {}}]
    set iterms {}
    foreach inst $insts { lappend iterms [$inst findITerm SI] }
    set order {}
    foreach entry [scan_serpentine $iterms] { lappend order [[lindex $entry 2] getInst] }
    set length [expr {int(ceil(double([llength $order]) / $count))}]
    if {$length > $::scan_max_chain} {
      error "scan: $clock needs chains of $length flops, over $::scan_max_chain"
    }
    for {set chain 0} {$chain < $count} {incr chain} {
      set index [lindex $free $next]
      incr next
      set members [lrange $order [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
      scan_link $index $members
      puts "scan: chain $index on $clock, [llength $members] flops"
    }
  }
}

# A chain may not end on the first stage of a synchronizer: the last flop that
# is none ends it, and the first stages behind it move ahead of it.
proc scan_link {index members} {
  set block [ord::get_db_block]
  set last [expr {[llength $members] - 1}]
  set end $last
  while {$end >= 0 && [string match $::scan_first_stage [[lindex $members $end] getName]]} {
    incr end -1
  }
  if {$end >= 0 && $end < $last} {
    set members [concat [lrange $members 0 [expr {$end - 1}]] [lrange $members [expr {$end + 1}] end] \
      [list [lindex $members $end]]]
  }

  set scan_en [scan_port_net scan_en]
  set source [scan_port_net "scan_in\[$index\]"]
  foreach load [scan_loads $source] {
    set inst [$load getInst]
    set output [$inst findITerm Y]
    if {[string match BUF* [[$inst getMaster] getName]] && $output ne "NULL"
        && ([$output getNet] eq "NULL" || [llength [scan_loads [$output getNet]]] == 0)} {
      set dangling [$output getNet]
      odb::dbInst_destroy $inst
      if {$dangling ne "NULL"} { odb::dbNet_destroy $dangling }
    }
  }
  foreach inst $members {
    [$inst findITerm SE] connect $scan_en
    [$inst findITerm SI] connect $source
    set source [scan_output_net [$inst findITerm QN]]
  }

  set bterm [$block findBTerm "scan_out\[$index\]"]
  set net [$bterm getNet]
  set driver [scan_driver $net]
  if {$driver ne "NULL" && [[$driver getInst] findITerm A] ne "NULL"} {
    set input [[$driver getInst] findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $source
  } else {
    set tie_net $net
    $bterm disconnect
    $bterm connect $source
  }
  if {$tie_net ne "NULL" && [llength [scan_loads $tie_net]] == 0 && [llength [$tie_net getBTerms]] == 0} {
    set tie [scan_driver $tie_net]
    if {$tie ne "NULL"} { odb::dbInst_destroy [$tie getInst] }
    odb::dbNet_destroy $tie_net
  }
}

# SCAN ENABLE TREE
# Buffers that placement put on scan_en are taken out first, so the tree is
# built on the enable pins alone: their loads are grouped in placement order
# and each group gets a buffer at its centre, level by level, until the port
# drives one group.
proc scan_enable_tree {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::scan_buffer]
  set root [scan_port_net scan_en]
  set loads {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [scan_loads $net] {
      set inst [$iterm getInst]
      set output [$inst findITerm Y]
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] && $output ne "NULL"} {
        if {[string match INV* [[$inst getMaster] getName]]} {
          error "scan: inverter [$inst getName] on scan_en"
        }
        set inner [$output getNet]
        odb::dbInst_destroy $inst
        if {$inner ne "NULL"} { lappend pending $inner }
      } else {
        lappend loads $iterm
      }
    }
    if {$net ne $root} {
      foreach iterm [$net getITerms] { $iterm disconnect }
      odb::dbNet_destroy $net
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $root
  }
  set enables [llength $loads]

  set level 0
  while {[llength $loads] > $::scan_fanout} {
    set ordered [scan_serpentine $loads]
    set groups [expr {int(ceil(double([llength $ordered]) / $::scan_fanout))}]
    set size [expr {int(ceil(double([llength $ordered]) / $groups))}]
    set next {}
    for {set group 0} {$group < $groups} {incr group} {
      set members [lrange $ordered [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
      set name scan_en_l${level}_$group
      set buffer [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block ${name}_net]
      [$buffer findITerm Y] connect $net
      set sum_x 0.0
      set sum_y 0.0
      foreach entry $members {
        lassign $entry band key iterm x y
        $iterm disconnect
        $iterm connect $net
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set count [llength $members]
      $buffer setLocation [expr {int($sum_x / $count * 1000)}] [expr {int($sum_y / $count * 1000)}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $root
      lappend next [$buffer findITerm A]
    }
    set loads $next
    incr level
  }

  # The port's own driver cannot drive the top level across the block within the slew
  # limit, so one strong buffer at the top level's centre drives it.
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $loads]
  set root_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_root_buffer] scan_en_root]
  set root_net [odb::dbNet_create $block scan_en_root_net]
  [$root_buffer findITerm Y] connect $root_net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $root_net
  }
  $root_buffer setLocation [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]
  $root_buffer setPlacementStatus PLACED
  [$root_buffer findITerm A] connect $root
  puts "scan: scan_en tree of $level levels and a root buffer over $enables enable pins, $count loads on the root"
}
