set stage floorplan
set expect {rows enter the 1.080 x 0.540 um halo of}

# The lowest SRAM of the east column moves one row down into the rows below it.
proc inject {block} {
  set lowest {}
  foreach inst [$block getInsts] {
    if {[$inst isBlock] && [$inst getOrient] eq "R0"
        && ($lowest eq {} || [[$inst getBBox] yMin] < [[$lowest getBBox] yMin])} {
      set lowest $inst
    }
  }
  set status [$lowest getPlacementStatus]
  set box [$lowest getBBox]
  $lowest setPlacementStatus PLACED
  $lowest setLocation [$box xMin] [expr {[$box yMin] - 270}]
  $lowest setPlacementStatus $status
}
