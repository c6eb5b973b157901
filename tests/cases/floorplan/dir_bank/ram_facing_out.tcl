set stage floorplan
set expect {in the west column has its pins on the west edge, away from the spine}

proc inject {block} {
  foreach inst [$block getInsts] {
    if {[$inst getOrient] eq "MY" && [[$inst getMaster] getName] eq "fakeram7_128x64"} {
      set status [$inst getPlacementStatus]
      set x [[$inst getBBox] xMin]
      set y [[$inst getBBox] yMin]
      $inst setPlacementStatus PLACED
      $inst setOrient R0
      $inst setLocation $x $y
      $inst setPlacementStatus $status
      return
    }
  }
}
