set stage place
set expect {scan_en does not reach 1 scan flops, clock gates or blocks}

proc inject {block} {
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      [$inst findITerm SE] disconnect
      return
    }
  }
}
