set stage floorplan
set expect {in floorplan, 1 signal pins or nets above M6: pin core_rst_n}

proc inject {block} {
  set bterm [$block findBTerm core_rst_n]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
  set bpin [odb::dbBPin_create $bterm]
  set layer [[[ord::get_db] getTech] findLayer M7]
  set x [$box xMin]
  odb::dbBox_create $bpin $layer $x [expr {[$box yMax] - 160}] [expr {$x + 32}] [$box yMax]
  $bpin setPlacementStatus PLACED
}
