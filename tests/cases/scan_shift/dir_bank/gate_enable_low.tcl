# The input registers' clock gate loses scan_en on its SE, so their clock in shift mode
# follows the functional enable alone.
set faults {{gate_enable {\u_input_gate.u_icg}}}
set expect {^FAIL dir_bank: [0-9]+ of 16 chains wrong}
