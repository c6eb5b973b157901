# An inverter in front of flop 120 of chain 6 keeps the chain's length and turns its polarity.
set faults {{invert 6 120}}
set expect {chain 6 has inversion [01], [01] traced}
