set stage floorplan
set expect {u_bank1 is R0, not MX}

proc inject {block} {
  set bank [$block findInst u_bank1]
  set status [$bank getPlacementStatus]
  set x [[$bank getBBox] xMin]
  set y [[$bank getBBox] yMin]
  $bank setPlacementStatus PLACED
  $bank setOrient R0
  $bank setLocation $x $y
  $bank setPlacementStatus $status
}
