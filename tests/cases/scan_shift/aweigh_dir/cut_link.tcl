set faults {{cut 170 5}}
set expect {chain 170 scan_out is X or Z}
