set stage floorplan
set expect {no soft blockage of 2.000 um along the pin edge of}

proc inject {block} {
  odb::dbBlockage_destroy [lindex [$block getBlockages] 0]
}
