top = "dir_bank"
prefix = "eco_a_"
logic = "eco/change_a.v"
# Inverters that the generator adds sit on the candidate paths.
inverter = "INVx2_ASAP7_75t_SL"

# Synthesis builds only some of the pick's subtree sums as nets of their own. Those that it left
# inside larger gates have nothing to cut.
optional = ["sums"]

# The candidate set enters the pseudo-LRU pick. Its terms come from the stage registers, all but
# the pass kind early, and the chained flags come from the check register.
[taps]
candidate = { path = "u_decide.candidate", width = 16 }
chained = { path = "u_replacement.chained", width = 16 }
state = { path = "u_decide.state", width = 48 }
busy_way = { path = "u_decide.busy_way", width = 16 }
hit = { path = "u_decide.hit", width = 16 }
enabled = { path = "u_decide.enabled", width = 16 }
victim_hit = { path = "u_decide.victim_hit", width = 16 }
is_evdone = { path = "u_decide.is_evdone", width = 1 }
error = { path = "u_decide.error", width = 1 }
sums = { path = "{u_decide.u_victim.g_level[0].g_node[0].right_any, u_decide.u_victim.g_level[0].g_node[0].left_any, u_decide.u_victim.g_level[1].g_node[1].right_any, u_decide.u_victim.g_level[1].g_node[1].left_any, u_decide.u_victim.g_level[1].g_node[0].right_any, u_decide.u_victim.g_level[1].g_node[0].left_any, u_decide.u_victim.g_level[2].g_node[3].right_any, u_decide.u_victim.g_level[2].g_node[3].left_any, u_decide.u_victim.g_level[2].g_node[2].right_any, u_decide.u_victim.g_level[2].g_node[2].left_any, u_decide.u_victim.g_level[2].g_node[1].right_any, u_decide.u_victim.g_level[2].g_node[1].left_any, u_decide.u_victim.g_level[2].g_node[0].right_any, u_decide.u_victim.g_level[2].g_node[0].left_any}", width = 14 }

# Every load of a candidate net takes the choice instead.
[cuts]
candidate = "choice"
sums = "sum_choice"
