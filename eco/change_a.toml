top = "dir_bank"
prefix = "eco_a_"
logic = "eco/change_a.v"
# Inverters that the generator adds sit on the register taps, which come early, and behind the
# choice where the base's victim net is high-active.
inverter = "INVx2_ASAP7_75t_SL"

# Synthesis built way 14's share of msg_victim_tag and of the victim line from the pick's own terms
# (the node's direction and the path to the pair), so those gates never read the victim net. The
# generator finds such gates behind the cut and hands their pins to the choice as well.
folded = ["victim"]

# The second pick reads the candidate nets that the base's pick reads, the chained flags and the
# tree bits of the check register, and the base's victim. The terms of way 9's candidate stand in
# for its net: the way's state, busy, hit, enable and victim-hit registers, and the EVDONE pass that
# frees the victim's entries.
[taps]
candidate = { path = "u_decide.candidate", width = 16 }
chained = { path = "u_replacement.chained", width = 16 }
plru = { path = "u_replacement.plru", width = 15 }
victim = { path = "u_decide.victim", width = 16 }
state = { path = "u_decide.state", width = 48 }
busy = { path = "u_decide.busy_way", width = 16 }
hit = { path = "hit", width = 16 }
enabled = { path = "u_decide.enabled", width = 16 }
victim_hit = { path = "u_decide.victim_hit", width = 16 }
evict_freed = { path = "u_decide.evict_freed", width = 1 }

# Synthesis folded way 9's candidate into the base's pick, and the new logic forms it.
[fallbacks]
candidate = "candidate_built"

# Every load of a victim net takes the choice instead.
[cuts]
victim = "victim_new"
