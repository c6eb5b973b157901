set stage floorplan
set expect {replacement SRAM .* is not at the north end of the east column}

# The replacement SRAM trades places with the lowest SRAM of its column.
proc inject {block} {
  set column {}
  foreach inst [$block getInsts] {
    if {[$inst isBlock] && [$inst getOrient] eq "R0"} { lappend column $inst }
  }
  set column [lsort -command {apply {{a b} { expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]} }}} $column]
  set lowest [lindex $column 0]
  set replacement [lindex $column end]
  set low [list [[$lowest getBBox] xMin] [[$lowest getBBox] yMin]]
  set high [list [[$replacement getBBox] xMin] [[$replacement getBBox] yMin]]
  foreach inst [list $lowest $replacement] place [list $high $low] {
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setLocation {*}$place
    $inst setPlacementStatus $status
  }
}
