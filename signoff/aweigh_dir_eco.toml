include = "signoff/aweigh_dir.limits.toml"
design = "designs/aweigh_dir_eco.json"
patience = 3

# The partitions' timing views, one a corner, from the ECO layouts of both partitions.
[vars]
bank_slow = "build/eco_a/dir_bank/dir_bank.slow.lib"
bank_typical = "build/eco_a/dir_bank/dir_bank.typical.lib"
bank_fast = "build/eco_a/dir_bank/dir_bank.fast.lib"
tracker_slow = "build/eco_b/dir_tracker/dir_tracker.slow.lib"
tracker_typical = "build/eco_b/dir_tracker/dir_tracker.typical.lib"
tracker_fast = "build/eco_b/dir_tracker/dir_tracker.fast.lib"

[files]
synth = "build/aweigh_dir/synth/aweigh_dir.v"
def = "build/aweigh_dir/7_finish.def"
gds = "build/eco_top/aweigh_dir.gds"

[[mode]]
name = "func"
sdc = ["constraints/aweigh_dir.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/aweigh_dir.shift.sdc"]

# Scan ports carry no functional data in func mode. Inputs keep 10% of the period outside, and
# outputs 2%, since a partition's chain end leaves the top only that 10% to reach the edge.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.0952]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.019]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "dir_bank"
lef = "build/eco_a/dir_bank/dir_bank.lef"
gds = "build/eco_a/dir_bank/dir_bank.gds"
lib = { slow = "$bank_slow", typical = "$bank_typical", fast = "$bank_fast" }

[[macro]]
name = "dir_tracker"
lef = "build/eco_b/dir_tracker/dir_tracker.lef"
gds = "build/eco_b/dir_tracker/dir_tracker.gds"
lib = { slow = "$tracker_slow", typical = "$tracker_typical", fast = "$tracker_fast" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after placement"

# CLOCK-DOMAIN CROSSINGS
# The bridge's two FIFOs pass Gray pointers through two-flop synchronizers, and their words are
# read only once the synchronized pointer shows them written.
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.u_request_fifo.read_gray", "u_bridge.u_request_fifo.write_gray",
        "u_bridge.u_response_fifo.read_gray", "u_bridge.u_response_fifo.write_gray"]
reason = "Gray-coded FIFO pointers, one bit change a step"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.u_request_fifo.g_slot[*].stored"]
to = ["u_bridge.request_port_data"]
reason = "request FIFO words, read behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.u_response_fifo.g_slot[*].stored"]
to = ["u_bridge.frsp_payload"]
reason = "response FIFO words, read behind the synchronized write pointer"

# Both reset pins are asserted asynchronously and leave reset through a synchronizer in each
# domain. The bridge halves tell each other of their resets through synchronizers too.
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_reset.u_core_sync.first_stage", "u_reset.u_core_to_fabric.first_stage"]
modes = ["func"]
reason = "core reset pin, synchronized in each domain"

[[crossing]]
scheme = "reset"
from = ["fabric_rst_n"]
to = ["u_reset.u_fabric_sync.first_stage", "u_reset.u_fabric_to_core.first_stage"]
modes = ["func"]
reason = "fabric reset pin, synchronized in each domain"

[[crossing]]
scheme = "reset"
from = ["u_reset.any_reset_core", "u_reset.bridge_fabric_reset"]
modes = ["func"]
reason = "the bridge halves' reset handshake, each side's reset synchronized into the other"

# Fields that the interface defines as zero: sent as zero, and ignored on receipt.
[[allow]]
what = "constant_output"
names = ["inv_flit[0]", "inv_flit[1]", "inv_flit[2]", "inv_flit[3]", "inv_flit[4]", "inv_flit[5]",
         "inv_flit[6]", "inv_flit[7]", "inv_flit[8]", "inv_flit[9]", "inv_flit[10]", "inv_flit[11]",
         "inv_flit[12]", "inv_flit[13]", "inv_flit[14]", "inv_flit[15]", "inv_flit[16]", "inv_flit[17]",
         "inv_flit[18]", "inv_flit[19]", "inv_flit[20]", "inv_flit[21]", "inv_flit[22]", "inv_flit[23]",
         "inv_flit[24]"]
reason = "bits [24:0] of an invalidation flit are zero by the interface's definition"

[[allow]]
what = "constant_output"
names = ["mem_req_data[0]", "mem_req_data[1]", "mem_req_data[2]", "mem_req_data[3]", "mem_req_data[4]", "mem_req_data[5]",
         "mem_req_data[6]", "mem_req_data[7]", "mem_req_data[8]", "mem_req_data[9]", "mem_req_data[10]", "mem_req_data[11]",
         "mem_req_data[12]"]
reason = "bits [12:0] of a fabric request are zero by the interface's definition"

[[allow]]
what = "constant_output"
names = ["rsp0_flit[0]", "rsp0_flit[1]", "rsp0_flit[2]", "rsp0_flit[3]", "rsp0_flit[4]", "rsp0_flit[5]",
         "rsp0_flit[6]", "rsp0_flit[7]", "rsp0_flit[8]", "rsp0_flit[9]"]
reason = "bits [9:0] of a response flit are zero by the interface's definition"

[[allow]]
what = "constant_output"
names = ["rsp1_flit[0]", "rsp1_flit[1]", "rsp1_flit[2]", "rsp1_flit[3]", "rsp1_flit[4]", "rsp1_flit[5]",
         "rsp1_flit[6]", "rsp1_flit[7]", "rsp1_flit[8]", "rsp1_flit[9]"]
reason = "bits [9:0] of a response flit are zero by the interface's definition"

[[allow]]
what = "unread_input"
names = ["mem_rsp_data[0]", "mem_rsp_data[1]", "mem_rsp_data[2]", "mem_rsp_data[3]", "mem_rsp_data[4]", "mem_rsp_data[5]",
         "mem_rsp_data[6]", "mem_rsp_data[7]", "mem_rsp_data[8]", "mem_rsp_data[9]", "mem_rsp_data[10]", "mem_rsp_data[11]"]
reason = "bits [11:0] of a fabric response are zero by the interface's definition"

[[allow]]
what = "unread_input"
names = ["req0_flit[0]", "req0_flit[1]", "req0_flit[2]", "req0_flit[3]"]
reason = "bits [3:0] of a request flit are zero by the interface's definition"

[[allow]]
what = "unread_input"
names = ["req1_flit[0]", "req1_flit[1]", "req1_flit[2]", "req1_flit[3]"]
reason = "bits [3:0] of a request flit are zero by the interface's definition"

[power]
workload = "test=workload"
# The chip grid feeds every crossing of an M8 and an M9 strap of a net, 40 um apart, from its
# bumps. These lines are the floorplan's own list (build/aweigh_dir/power_sources.toml, written
# by plan_grid in flow/aweigh_dir.tcl), and make check-power-sources compares the two.
sources.VDD = [["M9", 26.160, 26.160], ["M9", 26.160, 66.160], ["M9", 26.160, 106.160], ["M9", 26.160, 146.160], ["M9", 26.160, 186.160], ["M9", 26.160, 226.160], ["M9", 26.160, 266.160], ["M9", 26.160, 306.160], ["M9", 26.160, 346.160], ["M9", 26.160, 386.160], ["M9", 26.160, 426.160], ["M9", 26.160, 466.160], ["M9", 26.160, 506.160], ["M9", 66.160, 26.160], ["M9", 66.160, 66.160], ["M9", 66.160, 106.160], ["M9", 66.160, 146.160], ["M9", 66.160, 186.160], ["M9", 66.160, 226.160], ["M9", 66.160, 266.160], ["M9", 66.160, 306.160], ["M9", 66.160, 346.160], ["M9", 66.160, 386.160], ["M9", 66.160, 426.160], ["M9", 66.160, 466.160], ["M9", 66.160, 506.160], ["M9", 106.160, 26.160], ["M9", 106.160, 66.160], ["M9", 106.160, 106.160], ["M9", 106.160, 146.160], ["M9", 106.160, 186.160], ["M9", 106.160, 226.160], ["M9", 106.160, 266.160], ["M9", 106.160, 306.160], ["M9", 106.160, 346.160], ["M9", 106.160, 386.160], ["M9", 106.160, 426.160], ["M9", 106.160, 466.160], ["M9", 106.160, 506.160], ["M9", 146.160, 26.160], ["M9", 146.160, 66.160], ["M9", 146.160, 106.160], ["M9", 146.160, 146.160], ["M9", 146.160, 186.160], ["M9", 146.160, 226.160], ["M9", 146.160, 266.160], ["M9", 146.160, 306.160], ["M9", 146.160, 346.160], ["M9", 146.160, 386.160], ["M9", 146.160, 426.160], ["M9", 146.160, 466.160], ["M9", 146.160, 506.160], ["M9", 186.160, 26.160], ["M9", 186.160, 66.160], ["M9", 186.160, 106.160], ["M9", 186.160, 146.160], ["M9", 186.160, 186.160], ["M9", 186.160, 226.160], ["M9", 186.160, 266.160], ["M9", 186.160, 306.160], ["M9", 186.160, 346.160], ["M9", 186.160, 386.160], ["M9", 186.160, 426.160], ["M9", 186.160, 466.160], ["M9", 186.160, 506.160], ["M9", 226.160, 26.160], ["M9", 226.160, 66.160], ["M9", 226.160, 106.160], ["M9", 226.160, 146.160], ["M9", 226.160, 186.160], ["M9", 226.160, 226.160], ["M9", 226.160, 266.160], ["M9", 226.160, 306.160], ["M9", 226.160, 346.160], ["M9", 226.160, 386.160], ["M9", 226.160, 426.160], ["M9", 226.160, 466.160], ["M9", 226.160, 506.160], ["M9", 266.160, 26.160], ["M9", 266.160, 66.160], ["M9", 266.160, 106.160], ["M9", 266.160, 146.160], ["M9", 266.160, 186.160], ["M9", 266.160, 226.160], ["M9", 266.160, 266.160], ["M9", 266.160, 306.160], ["M9", 266.160, 346.160], ["M9", 266.160, 386.160], ["M9", 266.160, 426.160], ["M9", 266.160, 466.160], ["M9", 266.160, 506.160], ["M9", 306.160, 26.160], ["M9", 306.160, 66.160], ["M9", 306.160, 106.160], ["M9", 306.160, 146.160], ["M9", 306.160, 186.160], ["M9", 306.160, 226.160], ["M9", 306.160, 266.160], ["M9", 346.160, 26.160], ["M9", 346.160, 66.160], ["M9", 346.160, 106.160], ["M9", 346.160, 146.160], ["M9", 346.160, 186.160], ["M9", 346.160, 226.160], ["M9", 346.160, 266.160], ["M9", 386.160, 26.160], ["M9", 386.160, 66.160], ["M9", 386.160, 106.160], ["M9", 386.160, 146.160], ["M9", 386.160, 186.160], ["M9", 386.160, 226.160], ["M9", 386.160, 266.160], ["M9", 426.160, 26.160], ["M9", 426.160, 66.160], ["M9", 426.160, 106.160], ["M9", 426.160, 146.160], ["M9", 426.160, 186.160], ["M9", 426.160, 226.160], ["M9", 426.160, 266.160], ["M9", 466.160, 26.160], ["M9", 466.160, 66.160], ["M9", 466.160, 106.160], ["M9", 466.160, 146.160], ["M9", 466.160, 186.160], ["M9", 466.160, 226.160], ["M9", 466.160, 266.160], ["M9", 506.160, 26.160], ["M9", 506.160, 66.160], ["M9", 506.160, 106.160], ["M9", 506.160, 146.160], ["M9", 506.160, 186.160], ["M9", 506.160, 226.160], ["M9", 506.160, 266.160]]
sources.VSS = [["M9", 6.160, 6.160], ["M9", 6.160, 46.160], ["M9", 6.160, 86.160], ["M9", 6.160, 126.160], ["M9", 6.160, 166.160], ["M9", 6.160, 206.160], ["M9", 6.160, 246.160], ["M9", 6.160, 286.160], ["M9", 6.160, 326.160], ["M9", 6.160, 366.160], ["M9", 6.160, 406.160], ["M9", 6.160, 446.160], ["M9", 6.160, 486.160], ["M9", 6.160, 526.160], ["M9", 46.160, 6.160], ["M9", 46.160, 46.160], ["M9", 46.160, 86.160], ["M9", 46.160, 126.160], ["M9", 46.160, 166.160], ["M9", 46.160, 206.160], ["M9", 46.160, 246.160], ["M9", 46.160, 286.160], ["M9", 46.160, 326.160], ["M9", 46.160, 366.160], ["M9", 46.160, 406.160], ["M9", 46.160, 446.160], ["M9", 46.160, 486.160], ["M9", 46.160, 526.160], ["M9", 86.160, 6.160], ["M9", 86.160, 46.160], ["M9", 86.160, 86.160], ["M9", 86.160, 126.160], ["M9", 86.160, 166.160], ["M9", 86.160, 206.160], ["M9", 86.160, 246.160], ["M9", 86.160, 286.160], ["M9", 86.160, 326.160], ["M9", 86.160, 366.160], ["M9", 86.160, 406.160], ["M9", 86.160, 446.160], ["M9", 86.160, 486.160], ["M9", 86.160, 526.160], ["M9", 126.160, 6.160], ["M9", 126.160, 46.160], ["M9", 126.160, 86.160], ["M9", 126.160, 126.160], ["M9", 126.160, 166.160], ["M9", 126.160, 206.160], ["M9", 126.160, 246.160], ["M9", 126.160, 286.160], ["M9", 126.160, 326.160], ["M9", 126.160, 366.160], ["M9", 126.160, 406.160], ["M9", 126.160, 446.160], ["M9", 126.160, 486.160], ["M9", 126.160, 526.160], ["M9", 166.160, 6.160], ["M9", 166.160, 46.160], ["M9", 166.160, 86.160], ["M9", 166.160, 126.160], ["M9", 166.160, 166.160], ["M9", 166.160, 206.160], ["M9", 166.160, 246.160], ["M9", 166.160, 286.160], ["M9", 166.160, 326.160], ["M9", 166.160, 366.160], ["M9", 166.160, 406.160], ["M9", 166.160, 446.160], ["M9", 166.160, 486.160], ["M9", 166.160, 526.160], ["M9", 206.160, 6.160], ["M9", 206.160, 46.160], ["M9", 206.160, 86.160], ["M9", 206.160, 126.160], ["M9", 206.160, 166.160], ["M9", 206.160, 206.160], ["M9", 206.160, 246.160], ["M9", 206.160, 286.160], ["M9", 206.160, 326.160], ["M9", 206.160, 366.160], ["M9", 206.160, 406.160], ["M9", 206.160, 446.160], ["M9", 206.160, 486.160], ["M9", 206.160, 526.160], ["M9", 246.160, 6.160], ["M9", 246.160, 46.160], ["M9", 246.160, 86.160], ["M9", 246.160, 126.160], ["M9", 246.160, 166.160], ["M9", 246.160, 206.160], ["M9", 246.160, 246.160], ["M9", 246.160, 286.160], ["M9", 246.160, 326.160], ["M9", 246.160, 366.160], ["M9", 246.160, 406.160], ["M9", 246.160, 446.160], ["M9", 246.160, 486.160], ["M9", 246.160, 526.160], ["M9", 286.160, 6.160], ["M9", 286.160, 46.160], ["M9", 286.160, 86.160], ["M9", 286.160, 126.160], ["M9", 286.160, 166.160], ["M9", 286.160, 206.160], ["M9", 286.160, 246.160], ["M9", 326.160, 6.160], ["M9", 326.160, 46.160], ["M9", 326.160, 86.160], ["M9", 326.160, 126.160], ["M9", 326.160, 166.160], ["M9", 326.160, 206.160], ["M9", 326.160, 246.160], ["M9", 366.160, 6.160], ["M9", 366.160, 46.160], ["M9", 366.160, 86.160], ["M9", 366.160, 126.160], ["M9", 366.160, 166.160], ["M9", 366.160, 206.160], ["M9", 366.160, 246.160], ["M9", 406.160, 6.160], ["M9", 406.160, 46.160], ["M9", 406.160, 86.160], ["M9", 406.160, 126.160], ["M9", 406.160, 166.160], ["M9", 406.160, 206.160], ["M9", 406.160, 246.160], ["M9", 446.160, 6.160], ["M9", 446.160, 46.160], ["M9", 446.160, 86.160], ["M9", 446.160, 126.160], ["M9", 446.160, 166.160], ["M9", 446.160, 206.160], ["M9", 446.160, 246.160], ["M9", 486.160, 6.160], ["M9", 486.160, 46.160], ["M9", 486.160, 86.160], ["M9", 486.160, 126.160], ["M9", 486.160, 166.160], ["M9", 486.160, 206.160], ["M9", 486.160, 246.160], ["M9", 526.160, 6.160], ["M9", 526.160, 46.160], ["M9", 526.160, 86.160], ["M9", 526.160, 126.160], ["M9", 526.160, 166.160], ["M9", 526.160, 206.160], ["M9", 526.160, 246.160]]

# ECO REVISION
# Both changes stay inside their partitions, whose pins and outlines are kept, so the top's own
# layout is the base's and only its GDS takes the partitions' new ones.
[frozen]
start = "build/aweigh_dir/7_finish.def"
keep = ["ports", "netlist", "clock_tree", "logic", "placement", "base_layers", "pins", "pin_order", "outline"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "eco_cells_moved"
value = "cells_removed + cells_resized + cells_moved"
max = 0
