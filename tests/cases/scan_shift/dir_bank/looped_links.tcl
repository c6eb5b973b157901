# Flops 10 and 20 of chain 2 trade their scan inputs: flops 10 to 19 close into a loop.
set faults {{swap 2 10 2 20}}
set expect {chain 2 shifts through [0-9]+ flops, [0-9]+ traced}
