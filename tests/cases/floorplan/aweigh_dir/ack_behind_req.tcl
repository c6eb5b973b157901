set stage floorplan
set expect {ack\* pins reach [0-9.]+ um from the inner corner, beyond the nearest req\* pin}

# ack0_valid and req0_valid trade places on the notch.
proc inject {block} {
  set shapes {}
  foreach name {ack0_valid req0_valid} {
    set bterm [$block findBTerm $name]
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach name {req0_valid ack0_valid} shape $shapes {
    set bterm [$block findBTerm $name]
    foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin {*}$shape
    $bpin setPlacementStatus PLACED
  }
}
