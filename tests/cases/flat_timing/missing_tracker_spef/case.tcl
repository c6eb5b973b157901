# The tracker's SPEF was never written.
dict set spefs dir_tracker [file join [file dirname [info script]] dir_tracker.spef]
