set stage place
set expect {1 flops are not scan flops: spare_flop}

proc inject {block} {
  set flop [odb::dbInst_create $block [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_R] spare_flop]
  $flop setLocation 50000 4050
  $flop setPlacementStatus PLACED
}
