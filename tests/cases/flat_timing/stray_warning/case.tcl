lappend extra_sdc [file join [file dirname [info script]] stray.sdc]
