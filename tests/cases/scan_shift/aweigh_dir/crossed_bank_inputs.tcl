# The top feeds bank 1's chains 2 and 9 from each other's scan_in, a wiring fault between the
# partitions that no partition's own check can see.
set faults {{swap_block u_bank1 2 9}}
set expect {chain 18 carries the stream of chain 25 after [0-9]+ cycles}
