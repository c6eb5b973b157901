s/assign read_valid = !read_reset \&\& read_gray != write_gray_synced;/assign read_valid = !read_reset;/
