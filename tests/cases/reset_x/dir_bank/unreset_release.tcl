# The flop behind rel_valid loses its reset, as a register left out of the reset would.
set faults {{hold rel_valid}}
set plusargs {}
set expect {^FAIL dir_bank: .* unknown after the reset .*: .*rel_valid}
