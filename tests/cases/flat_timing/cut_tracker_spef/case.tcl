# An extraction that stopped after its first net.
dict set spefs dir_tracker [file join [file dirname [info script]] dir_tracker.spef]
