# The flop behind the fabric port's mem_rsp_ready loses its reset.
set faults {{hold mem_rsp_ready}}
set plusargs {}
set expect {^FAIL aweigh_dir: .* unknown after the reset .*: .*mem_rsp_ready}
