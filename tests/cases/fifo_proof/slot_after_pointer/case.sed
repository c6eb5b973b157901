s/write_take \&\& write_ptr\[ADDR_W-1:0\] == ADDR_W'(slot)/write_take \&\& write_ptr_next[ADDR_W-1:0] == ADDR_W'(slot)/
