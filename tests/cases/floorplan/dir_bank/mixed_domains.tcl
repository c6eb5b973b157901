set stage place
set expect {chain 5 mixes clock domains: core_clk, test_clk}

# One flop of chain 5 moves to a clock of its own.
proc inject {block} {
  set net [odb::dbNet_create $block test_clk]
  set port [odb::dbBTerm_create $net test_clk]
  $port setIoType INPUT
  set load [lindex [[[$block findBTerm {scan_in[5]}] getNet] getITerms] 0]
  while {![string match SDF* [[[$load getInst] getMaster] getName]]} {
    set output [[$load getInst] findITerm Y]
    set load [lindex [lmap iterm [[$output getNet] getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
  }
  set clock [[$load getInst] findITerm CLK]
  $clock disconnect
  $clock connect $net
}
