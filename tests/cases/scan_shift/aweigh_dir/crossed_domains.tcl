# A core chain and a fabric chain of the top trade their scan inputs.
set faults {{swap 150 100 180 100}}
set expect {chain 150 carries the stream of chain 180 after [0-9]+ cycles}
