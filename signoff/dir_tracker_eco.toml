include = "signoff/dir_tracker.limits.toml"
design = "designs/dir_tracker_eco.json"
# Twice the tools' own time-outs. In run signoff-tracker-5 (-j 8) every check but the four
# timing audits had ended within 34 minutes, so no tool there came near twice its time-out
# (the shortest that it met, a bench run's 10 minutes, then allows 20, and the bench check
# ended at 14). The audits need about 20 hours here (signoff/pending), and a longer
# time-out would only delay the run's verdict.
patience = 2

[files]
synth = "build/eco_b/dir_tracker/synth/dir_tracker.v"
def = "build/eco_b/dir_tracker/7_finish.def"
gds = "build/eco_b/dir_tracker/dir_tracker.gds"

[[mode]]
name = "func"
sdc = ["constraints/dir_tracker.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dir_tracker.shift.sdc"]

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
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# The top's bench also holds the other partition, whose memory needs its model here.
[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after placement"

# Input bits that the tracker has no use for. Each stays on the port so that the partition's
# buses keep the widths of the interface tables.
[[allow]]
what = "unread_input"
names = ["ack_flit[0]", "ack_flit[1]", "ack_flit[2]", "ack_flit[16]", "ack_flit[17]", "ack_flit[18]",
         "ack_flit[32]", "ack_flit[33]", "ack_flit[34]", "ack_flit[48]", "ack_flit[49]", "ack_flit[50]"]
reason = "bits [2:0] of each ack flit are zero by the interface's definition"

[[allow]]
what = "unread_input"
names = ["cfg_data[1]", "cfg_data[2]", "cfg_data[3]", "cfg_data[4]", "cfg_data[5]", "cfg_data[6]", "cfg_data[7]",
         "cfg_data[8]", "cfg_data[9]", "cfg_data[10]", "cfg_data[11]", "cfg_data[12]", "cfg_data[13]", "cfg_data[14]",
         "cfg_data[15]", "cfg_data[16]", "cfg_data[17]", "cfg_data[18]", "cfg_data[19]", "cfg_data[20]", "cfg_data[21]",
         "cfg_data[22]", "cfg_data[23]", "cfg_data[24]", "cfg_data[25]", "cfg_data[26]", "cfg_data[27]", "cfg_data[28]",
         "cfg_data[29]", "cfg_data[30]", "cfg_data[31]"]
reason = "the tracker's only writable field is the status clear in bit 0, and the register bus is a full word for every register"

[[allow]]
what = "unread_input"
names = ["frsp_data[0]", "frsp_data[1]", "frsp_data[2]", "frsp_data[3]", "frsp_data[4]", "frsp_data[5]",
         "frsp_data[6]", "frsp_data[7]", "frsp_data[8]", "frsp_data[9]", "frsp_data[10]", "frsp_data[11]"]
reason = "bits [11:0] of a fabric response are zero by the interface's definition"

[[allow]]
what = "unread_input"
names = ["frsp_data[45]", "frsp_data[46]", "frsp_data[47]", "frsp_data[48]", "frsp_data[49]", "frsp_data[50]",
         "frsp_data[51]", "frsp_data[52]", "frsp_data[53]", "frsp_data[54]", "frsp_data[55]", "frsp_data[56]",
         "frsp_data[57]", "frsp_data[58]", "frsp_data[59]", "frsp_data[60]", "frsp_data[61]", "frsp_data[62]",
         "frsp_data[63]", "frsp_data[64]", "frsp_data[65]", "frsp_data[66]", "frsp_data[67]", "frsp_data[68]",
         "frsp_data[69]", "frsp_data[70]", "frsp_data[71]", "frsp_data[72]", "frsp_data[73]", "frsp_data[74]",
         "frsp_data[75]", "frsp_data[76]", "frsp_data[77]", "frsp_data[78]", "frsp_data[79]", "frsp_data[80]",
         "frsp_data[81]", "frsp_data[82]", "frsp_data[83]", "frsp_data[84]", "frsp_data[85]", "frsp_data[86]"]
reason = "a fabric response finds its entry by the transaction number, so the line address that it carries back is not read"

[[allow]]
what = "unread_input"
names = ["msg_txn[4]", "msg_txn[5]", "msg_txn[10]", "msg_txn[11]", "msg_txn[16]", "msg_txn[17]", "msg_txn[22]", "msg_txn[23]"]
reason = "the top two bits of a bank's transaction number are that bank's own number, which the lane already gives"

[power]
workload = "test=workload"

# ECO REVISION
# Change B is patched into the routed base: its new cells (eco_b_*) are added, and every
# base cell keeps its master and place. Its RTL and bench are the patched copies in build/eco/
# (make eco-sim).
[frozen]
start = "build/dir_tracker/7_finish.def"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = ["u_config.access_clear_stray*", "u_config.stray_ack_seen*"]
reason = "Change B adds its cells (eco_b_*) and two registers on the clock leaf and scan chain of u_config.access_clear, and rewires bit 1 of the configuration answer and that chain's link, so the netlist and logic differ from the base and the new cells stand where fill stood: netlist, logic and base_layers are not kept. The clock tree keeps every cell and place and takes only the two new registers as sinks. No base cell is removed, resized or moved (placement), and the pins and outline stay."

[[goal]]
figure = "cells_added"
max = 400

[[goal]]
figure = "eco_cells_moved"
value = "cells_removed + cells_resized + cells_moved"
max = 800
