# An extraction of an older bank netlist, whose nets are gone.
dict set spefs dir_bank [file join [file dirname [info script]] dir_bank.spef]
