s/write_gray <= write_ptr_next ^ (write_ptr_next >> 1);/write_gray <= write_ptr_next;/
