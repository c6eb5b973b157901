set faults {{skip 9 50}}
set traced 1
set expect {^FAIL dir_bank: 1 scan flops are on no chain}
