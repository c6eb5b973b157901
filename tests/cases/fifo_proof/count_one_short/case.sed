s/assign write_count = write_reset ? '0 : write_ptr - read_ptr_synced;/assign write_count = write_reset ? '0 : write_ptr - read_ptr_synced - (ADDR_W+1)'(write_ptr != read_ptr_synced);/
