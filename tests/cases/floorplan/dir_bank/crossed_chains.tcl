set stage place
set expect {chain 2 runs from scan_in\[2\] to scan_out\[3\]}

proc inject {block} {
  set out_2 [$block findBTerm {scan_out[2]}]
  set out_3 [$block findBTerm {scan_out[3]}]
  set net_2 [$out_2 getNet]
  set net_3 [$out_3 getNet]
  $out_2 disconnect
  $out_3 disconnect
  $out_2 connect $net_3
  $out_3 connect $net_2
}
