# The scan record gives chain 12 one flop more than the netlist holds.
set faults {{recount 12 315}}
set traced 1
set expect {^FAIL dir_bank: chain 12 holds [0-9]+ flops of dir_bank, the scan record [0-9]+$}
