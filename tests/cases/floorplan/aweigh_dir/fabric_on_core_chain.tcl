set stage place
set expect {chain 144 mixes clock domains: core_clk, fabric_clk}

# The first flop of the top's first core chain is clocked from fabric_clk.
proc inject {block} {
  set load [lindex [[[$block findBTerm {scan_in[144]}] getNet] getITerms] 0]
  while {![string match SDF* [[[$load getInst] getMaster] getName]]} {
    set output [[$load getInst] findITerm Y]
    set load [lindex [lmap iterm [[$output getNet] getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
  }
  set clock [[$load getInst] findITerm CLK]
  $clock disconnect
  $clock connect [[$block findBTerm fabric_clk] getNet]
}
