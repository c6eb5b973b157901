set stage place
set expect {scan_en nets drive more than 24 loads}

proc inject {block} {
  set root [[$block findBTerm scan_en] getNet]
  foreach inst [$block getInsts] {
    set enable [$inst findITerm SE]
    if {$enable ne "NULL" && [$enable getNet] ne $root} {
      $enable disconnect
      $enable connect $root
    }
  }
}
