set faults {{cut_enable 4 120}}
set expect {chain 4 scan_out is X or Z}
