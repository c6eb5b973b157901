# The flop behind bank 2's message credit loses its reset.
set faults {{hold msg_credit[2]}}
set plusargs {}
set expect {^FAIL dir_tracker: .* unknown after the reset .*: .*msg_credit\[2\]}
