set stage place
set expect {chain 0 holds [0-9]+ flops, limit 390}

# Chain 1 is spliced onto the end of chain 0, which then leaves at scan_out[0].
proc inject {block} {
  set end_0 [[$block findBTerm {scan_out[0]}] getNet]
  set start_1 [[$block findBTerm {scan_in[1]}] getNet]
  set end_1 [[$block findBTerm {scan_out[1]}] getNet]
  foreach iterm [$start_1 getITerms] {
    $iterm disconnect
    $iterm connect $end_0
  }
  [$block findBTerm {scan_out[0]}] disconnect
  [$block findBTerm {scan_out[1]}] disconnect
  [$block findBTerm {scan_out[0]}] connect $end_1
}
