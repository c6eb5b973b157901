set plusargs {+reset_cycles=0}
set expect {^FAIL dir_tracker: .* unknown after the reset .*: msg_credit\[0\], }
