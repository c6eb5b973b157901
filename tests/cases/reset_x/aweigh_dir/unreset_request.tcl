# The flop behind the fabric port's mem_req_valid loses its reset.
set faults {{hold mem_req_valid}}
set plusargs {}
set expect {^FAIL aweigh_dir: .* unknown after the reset .*: .*mem_req_valid}
