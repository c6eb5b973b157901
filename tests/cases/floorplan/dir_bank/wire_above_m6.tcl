set stage place
set expect {in placement, 1 signal pins or nets above M6: net core_rst_n}

proc inject {block} {
  set net [[$block findBTerm core_rst_n] getNet]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  $encoder newPath [[[ord::get_db] getTech] findLayer M7] ROUTED
  $encoder addPoint 40000 100000
  $encoder addPoint 60000 100000
  $encoder end
}
