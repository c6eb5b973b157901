set stage floorplan
set expect {u_tracker and u_bank2 stand 17\.[0-9]+ um apart, limit 12\.0 um}

proc inject {block} {
  set tracker [$block findInst u_tracker]
  set status [$tracker getPlacementStatus]
  set x [[$tracker getBBox] xMin]
  set y [[$tracker getBBox] yMin]
  $tracker setPlacementStatus PLACED
  $tracker setLocation [expr {$x - 10800}] $y
  $tracker setPlacementStatus $status
}
