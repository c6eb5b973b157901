set faults {{swap 10 300 60 300}}
set expect {chain 10 carries the stream of chain 60 after [0-9]+ cycles}
