set stage place
set expect {chain 7 ends on the synchronizer first stage}

# The last flop of chain 7 is renamed as if it were a synchronizer's first stage.
proc inject {block} {
  set net [[$block findBTerm {scan_out[7]}] getNet]
  while {1} {
    set driver [lindex [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
    set inst [$driver getInst]
    if {[string match SDF* [[$inst getMaster] getName]]} { break }
    set net [[$inst findITerm A] getNet]
  }
  $inst rename u_spare_sync.first_stage
}
