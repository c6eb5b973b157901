set plusargs {+reset_cycles=0}
set expect {^FAIL aweigh_dir: .* unknown after the reset .*: req0_credit, }
