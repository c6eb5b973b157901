# The layout still has flop 50 of chain 9 on the chain, the simulated netlist has not.
set faults {{skip 9 50}}
set expect {chain 9 shifts through [0-9]+ flops, [0-9]+ traced}
