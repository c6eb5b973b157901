set stage floorplan
set expect {1 pins on the west edge, not north: core_clk}

proc inject {block} {
  set bterm [$block findBTerm core_clk]
  foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
  set bpin [odb::dbBPin_create $bterm]
  set layer [[[ord::get_db] getTech] findLayer M4]
  odb::dbBox_create $bpin $layer 0 100008 168 100032
  $bpin setPlacementStatus PLACED
}
