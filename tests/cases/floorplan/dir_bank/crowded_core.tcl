set stage floorplan
set expect {utilization [0-9.]+%, target 56.0% within 0.5 points}

# Unplaced buffers worth two points of the core.
proc inject {block} {
  set master [[ord::get_db] findMaster BUFx24_ASAP7_75t_R]
  set core [$block getCoreArea]
  set wanted [expr {0.02 * [$core dx] * [$core dy]}]
  set added 0.0
  for {set index 0} {$added < $wanted} {incr index} {
    odb::dbInst_create $block $master spare_buffer_$index
    set added [expr {$added + double([$master getWidth]) * [$master getHeight]}]
  }
}
