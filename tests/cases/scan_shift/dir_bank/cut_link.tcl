set faults {{cut 5 200}}
set expect {chain 5 scan_out is X or Z}
