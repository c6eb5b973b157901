dict set spefs dir_bank [dict get $spefs dir_tracker]
