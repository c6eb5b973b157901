top = "dir_bank"
prefix = "eco_a_"
logic = "eco/change_a.v"
# Inverters that the generator adds sit on the register taps, which come early.
inverter = "INVx2_ASAP7_75t_SL"

# The second pick reads the candidate nets that the base's pick reads, the chained flags and the
# tree bits of the check register, and the base's victim.
[taps]
candidate = { path = "u_decide.candidate", width = 16 }
chained = { path = "u_replacement.chained", width = 16 }
plru = { path = "u_replacement.plru", width = 15 }
victim = { path = "u_decide.victim", width = 16 }

# Every load of a victim net takes the choice instead.
[cuts]
victim = "victim_new"
