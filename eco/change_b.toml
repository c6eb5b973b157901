top = "dir_tracker"
prefix = "eco_b_"
logic = "eco/change_b.v"

# An entry's ack match and its waiting flag meet in the ack counters, the access registers and the
# reset in the configuration block, where bit 1 of the answer to a read is formed. The channel hit
# registers stand in for a match that has no net of its own.
[taps]
any_hit = { path = "u_acks.any_hit", width = 64 }
hit = { path = "u_acks.hit", width = 256 }
waiting = { path = "u_acks.waiting", width = 64 }
entry_state = { path = "u_control.entry_state", width = 192 }
entry_kind = { path = "u_control.entry_kind", width = 192 }
access = { path = "u_config.access", width = 1 }
access_write = { path = "u_config.access_write", width = 1 }
access_reg = { path = "u_config.access_reg", width = 4 }
reset = { path = "u_config.reset", width = 1 }
cfg_data = { path = "cfg_data[1]", width = 1 }
reply_value = { path = "u_config.reply_value[1]", width = 1 }

# Synthesis folded some entries' waiting flags and ack matches into other logic, and the new logic
# builds those.
[fallbacks]
waiting = "waiting_built"
any_hit = "any_hit_built"

# Bit 1 of the answer takes the stray bit as well.
[cuts]
reply_value = "reply"

# Both new registers join the clock leaf and scan chain of the access register beside them.
[[registers]]
cell = "clear_bit"
name = "u_config.access_clear_stray"
near = "u_config.access_clear"

[[registers]]
cell = "seen_bit"
name = "u_config.stray_ack_seen"
near = "u_config.access_clear"
