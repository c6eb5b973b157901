set stage floorplan
set expect {on the east is MY, not R0}

proc inject {block} {
  foreach inst [$block getInsts] {
    if {[$inst isBlock] && [$inst getOrient] eq "R0"} {
      set status [$inst getPlacementStatus]
      set x [[$inst getBBox] xMin]
      set y [[$inst getBBox] yMin]
      $inst setPlacementStatus PLACED
      $inst setOrient MY
      $inst setLocation $x $y
      $inst setPlacementStatus $status
    }
  }
}
