include = "signoff/dir_bank.limits.toml"
design = "designs/dir_bank_eco.json"

[files]
synth = "build/eco_a/dir_bank/synth/dir_bank.v"
def = "build/eco_a/dir_bank/7_finish.def"
gds = "build/eco_a/dir_bank/dir_bank.gds"

[[mode]]
name = "func"
sdc = ["constraints/dir_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dir_bank.shift.sdc"]

# Scan ports carry no functional data in func mode, so the top keeps only 10% of the period.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.0952]
output_ns = [0.0, 0.0952]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Every partition port is registered beside its pin, so the top takes 60% of the period.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5712]
output_ns = [0.0, 0.5712]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.8]
output_ns = [0.0, 4.8]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

# The top's bench also holds the other partition, whose memory needs its model here.
[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after placement"

[power]
workload = "test=workload"

# ECO REVISION
# Change A is patched into the routed base: its new cells (eco_a_*) are added, and every
# base cell keeps its master and place but the few that the ECO's repair resizes. Its RTL and
# bench are the patched copies in build/eco/ (make eco-sim).
[frozen]
start = "build/dir_bank/7_finish.def"
keep = ["ports", "clock_tree", "pins", "pin_order", "outline"]
reason = "Change A hands the loads of the 16 victim nets to its new cells (eco_a_*), so the netlist and the logic of the victim's cone differ from the base, and the new cells and the repair's buffers stand where fill stood: netlist, logic and base_layers are not kept. The ECO's repair also resizes base logic cells next to the new nets (55 in eco-a-29), which the placement item would count as changed, so placement is not kept either. The goals below bound the added and the removed, resized or moved cells, and the clock tree, pins and outline stay."

[[goal]]
figure = "cells_added"
max = 400

[[goal]]
figure = "eco_cells_moved"
value = "cells_removed + cells_resized + cells_moved"
max = 800
