# The epoch flops are never reset, so a core reset alone from power-up leaves the fabric
# requests unknown, both their valid and their op.
set plusargs {+fabric_reset_cycles=0}
set expect {^FAIL aweigh_dir: .* unknown after the reset .*: mem_req_valid, mem_req_data\[94\], mem_req_data\[95\]$}
