# The 100th flops of chains 3 and 7 trade their scan inputs, so both chains keep their lengths.
set faults {{swap 3 100 7 100}}
set expect {chain 3 carries the stream of chain 7 after [0-9]+ cycles}
