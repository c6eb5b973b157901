set stage floorplan
set expect {pin core_clk is [0-9.]+ um from the inner corner}

# core_clk moves to the outer end of the notch's west-facing edge.
proc inject {block} {
  set bterm [$block findBTerm core_clk]
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set layer [[[ord::get_db] getTech] findLayer M4]
  set edge [$box yMax]
  set top [[$block getDieArea] yMax]
  foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer [expr {$edge - 480}] [expr {$top - 20000}] $edge [expr {$top - 19976}]
  $bpin setPlacementStatus PLACED
}
