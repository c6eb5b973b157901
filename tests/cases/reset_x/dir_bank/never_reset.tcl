set plusargs {+reset_cycles=0}
set expect {^FAIL dir_bank: .* unknown after the reset .*: ready, }
