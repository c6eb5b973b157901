include = "signoff/aweigh_dir.limits.toml"
design = "designs/aweigh_dir.json"
patience = 3

# The partitions' timing views, one a corner.
[vars]
bank_slow = "build/dir_bank/dir_bank.slow.lib"
bank_typical = "build/dir_bank/dir_bank.typical.lib"
bank_fast = "build/dir_bank/dir_bank.fast.lib"
tracker_slow = "build/dir_tracker/dir_tracker.slow.lib"
tracker_typical = "build/dir_tracker/dir_tracker.typical.lib"
tracker_fast = "build/dir_tracker/dir_tracker.fast.lib"

[files]
synth = "build/aweigh_dir/synth/aweigh_dir.v"
def = "build/aweigh_dir/7_finish.def"
gds = "build/aweigh_dir/aweigh_dir.gds"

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
lef = "build/dir_bank/dir_bank.lef"
gds = "build/dir_bank/dir_bank.gds"
lib = { slow = "$bank_slow", typical = "$bank_typical", fast = "$bank_fast" }

[[macro]]
name = "dir_tracker"
lef = "build/dir_tracker/dir_tracker.lef"
gds = "build/dir_tracker/dir_tracker.gds"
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
sources.VDD = [["M9", 6.960, 6.960], ["M9", 6.960, 46.960], ["M9", 6.960, 86.960], ["M9", 6.960, 126.960], ["M9", 6.960, 166.960], ["M9", 6.960, 206.960], ["M9", 6.960, 246.960], ["M9", 6.960, 286.960], ["M9", 6.960, 326.960], ["M9", 6.960, 366.960], ["M9", 6.960, 406.960], ["M9", 6.960, 446.960], ["M9", 6.960, 486.960], ["M9", 6.960, 526.960], ["M9", 46.960, 6.960], ["M9", 46.960, 46.960], ["M9", 46.960, 86.960], ["M9", 46.960, 126.960], ["M9", 46.960, 166.960], ["M9", 46.960, 206.960], ["M9", 46.960, 246.960], ["M9", 46.960, 286.960], ["M9", 46.960, 326.960], ["M9", 46.960, 366.960], ["M9", 46.960, 406.960], ["M9", 46.960, 446.960], ["M9", 46.960, 486.960], ["M9", 46.960, 526.960], ["M9", 86.960, 6.960], ["M9", 86.960, 46.960], ["M9", 86.960, 86.960], ["M9", 86.960, 126.960], ["M9", 86.960, 166.960], ["M9", 86.960, 206.960], ["M9", 86.960, 246.960], ["M9", 86.960, 286.960], ["M9", 86.960, 326.960], ["M9", 86.960, 366.960], ["M9", 86.960, 406.960], ["M9", 86.960, 446.960], ["M9", 86.960, 486.960], ["M9", 86.960, 526.960], ["M9", 126.960, 6.960], ["M9", 126.960, 46.960], ["M9", 126.960, 86.960], ["M9", 126.960, 126.960], ["M9", 126.960, 166.960], ["M9", 126.960, 206.960], ["M9", 126.960, 246.960], ["M9", 126.960, 286.960], ["M9", 126.960, 326.960], ["M9", 126.960, 366.960], ["M9", 126.960, 406.960], ["M9", 126.960, 446.960], ["M9", 126.960, 486.960], ["M9", 126.960, 526.960], ["M9", 166.960, 6.960], ["M9", 166.960, 46.960], ["M9", 166.960, 86.960], ["M9", 166.960, 126.960], ["M9", 166.960, 166.960], ["M9", 166.960, 206.960], ["M9", 166.960, 246.960], ["M9", 166.960, 286.960], ["M9", 166.960, 326.960], ["M9", 166.960, 366.960], ["M9", 166.960, 406.960], ["M9", 166.960, 446.960], ["M9", 166.960, 486.960], ["M9", 166.960, 526.960], ["M9", 206.960, 6.960], ["M9", 206.960, 46.960], ["M9", 206.960, 86.960], ["M9", 206.960, 126.960], ["M9", 206.960, 166.960], ["M9", 206.960, 206.960], ["M9", 206.960, 246.960], ["M9", 206.960, 286.960], ["M9", 206.960, 326.960], ["M9", 206.960, 366.960], ["M9", 206.960, 406.960], ["M9", 206.960, 446.960], ["M9", 206.960, 486.960], ["M9", 206.960, 526.960], ["M9", 246.960, 6.960], ["M9", 246.960, 46.960], ["M9", 246.960, 86.960], ["M9", 246.960, 126.960], ["M9", 246.960, 166.960], ["M9", 246.960, 206.960], ["M9", 246.960, 246.960], ["M9", 246.960, 286.960], ["M9", 246.960, 326.960], ["M9", 246.960, 366.960], ["M9", 246.960, 406.960], ["M9", 246.960, 446.960], ["M9", 246.960, 486.960], ["M9", 246.960, 526.960], ["M9", 286.960, 6.960], ["M9", 286.960, 46.960], ["M9", 286.960, 86.960], ["M9", 286.960, 126.960], ["M9", 286.960, 166.960], ["M9", 286.960, 206.960], ["M9", 286.960, 246.960], ["M9", 326.960, 6.960], ["M9", 326.960, 46.960], ["M9", 326.960, 86.960], ["M9", 326.960, 126.960], ["M9", 326.960, 166.960], ["M9", 326.960, 206.960], ["M9", 326.960, 246.960], ["M9", 366.960, 6.960], ["M9", 366.960, 46.960], ["M9", 366.960, 86.960], ["M9", 366.960, 126.960], ["M9", 366.960, 166.960], ["M9", 366.960, 206.960], ["M9", 366.960, 246.960], ["M9", 406.960, 6.960], ["M9", 406.960, 46.960], ["M9", 406.960, 86.960], ["M9", 406.960, 126.960], ["M9", 406.960, 166.960], ["M9", 406.960, 206.960], ["M9", 406.960, 246.960], ["M9", 446.960, 6.960], ["M9", 446.960, 46.960], ["M9", 446.960, 86.960], ["M9", 446.960, 126.960], ["M9", 446.960, 166.960], ["M9", 446.960, 206.960], ["M9", 446.960, 246.960], ["M9", 486.960, 6.960], ["M9", 486.960, 46.960], ["M9", 486.960, 86.960], ["M9", 486.960, 126.960], ["M9", 486.960, 166.960], ["M9", 486.960, 206.960], ["M9", 486.960, 246.960], ["M9", 526.960, 6.960], ["M9", 526.960, 46.960], ["M9", 526.960, 86.960], ["M9", 526.960, 126.960], ["M9", 526.960, 166.960], ["M9", 526.960, 206.960], ["M9", 526.960, 246.960]]
sources.VSS = [["M9", 26.960, 26.960], ["M9", 26.960, 66.960], ["M9", 26.960, 106.960], ["M9", 26.960, 146.960], ["M9", 26.960, 186.960], ["M9", 26.960, 226.960], ["M9", 26.960, 266.960], ["M9", 26.960, 306.960], ["M9", 26.960, 346.960], ["M9", 26.960, 386.960], ["M9", 26.960, 426.960], ["M9", 26.960, 466.960], ["M9", 26.960, 506.960], ["M9", 66.960, 26.960], ["M9", 66.960, 66.960], ["M9", 66.960, 106.960], ["M9", 66.960, 146.960], ["M9", 66.960, 186.960], ["M9", 66.960, 226.960], ["M9", 66.960, 266.960], ["M9", 66.960, 306.960], ["M9", 66.960, 346.960], ["M9", 66.960, 386.960], ["M9", 66.960, 426.960], ["M9", 66.960, 466.960], ["M9", 66.960, 506.960], ["M9", 106.960, 26.960], ["M9", 106.960, 66.960], ["M9", 106.960, 106.960], ["M9", 106.960, 146.960], ["M9", 106.960, 186.960], ["M9", 106.960, 226.960], ["M9", 106.960, 266.960], ["M9", 106.960, 306.960], ["M9", 106.960, 346.960], ["M9", 106.960, 386.960], ["M9", 106.960, 426.960], ["M9", 106.960, 466.960], ["M9", 106.960, 506.960], ["M9", 146.960, 26.960], ["M9", 146.960, 66.960], ["M9", 146.960, 106.960], ["M9", 146.960, 146.960], ["M9", 146.960, 186.960], ["M9", 146.960, 226.960], ["M9", 146.960, 266.960], ["M9", 146.960, 306.960], ["M9", 146.960, 346.960], ["M9", 146.960, 386.960], ["M9", 146.960, 426.960], ["M9", 146.960, 466.960], ["M9", 146.960, 506.960], ["M9", 186.960, 26.960], ["M9", 186.960, 66.960], ["M9", 186.960, 106.960], ["M9", 186.960, 146.960], ["M9", 186.960, 186.960], ["M9", 186.960, 226.960], ["M9", 186.960, 266.960], ["M9", 186.960, 306.960], ["M9", 186.960, 346.960], ["M9", 186.960, 386.960], ["M9", 186.960, 426.960], ["M9", 186.960, 466.960], ["M9", 186.960, 506.960], ["M9", 226.960, 26.960], ["M9", 226.960, 66.960], ["M9", 226.960, 106.960], ["M9", 226.960, 146.960], ["M9", 226.960, 186.960], ["M9", 226.960, 226.960], ["M9", 226.960, 266.960], ["M9", 226.960, 306.960], ["M9", 226.960, 346.960], ["M9", 226.960, 386.960], ["M9", 226.960, 426.960], ["M9", 226.960, 466.960], ["M9", 226.960, 506.960], ["M9", 266.960, 26.960], ["M9", 266.960, 66.960], ["M9", 266.960, 106.960], ["M9", 266.960, 146.960], ["M9", 266.960, 186.960], ["M9", 266.960, 226.960], ["M9", 266.960, 266.960], ["M9", 266.960, 306.960], ["M9", 266.960, 346.960], ["M9", 266.960, 386.960], ["M9", 266.960, 426.960], ["M9", 266.960, 466.960], ["M9", 266.960, 506.960], ["M9", 306.960, 26.960], ["M9", 306.960, 66.960], ["M9", 306.960, 106.960], ["M9", 306.960, 146.960], ["M9", 306.960, 186.960], ["M9", 306.960, 226.960], ["M9", 306.960, 266.960], ["M9", 346.960, 26.960], ["M9", 346.960, 66.960], ["M9", 346.960, 106.960], ["M9", 346.960, 146.960], ["M9", 346.960, 186.960], ["M9", 346.960, 226.960], ["M9", 346.960, 266.960], ["M9", 386.960, 26.960], ["M9", 386.960, 66.960], ["M9", 386.960, 106.960], ["M9", 386.960, 146.960], ["M9", 386.960, 186.960], ["M9", 386.960, 226.960], ["M9", 386.960, 266.960], ["M9", 426.960, 26.960], ["M9", 426.960, 66.960], ["M9", 426.960, 106.960], ["M9", 426.960, 146.960], ["M9", 426.960, 186.960], ["M9", 426.960, 226.960], ["M9", 426.960, 266.960], ["M9", 466.960, 26.960], ["M9", 466.960, 66.960], ["M9", 466.960, 106.960], ["M9", 466.960, 146.960], ["M9", 466.960, 186.960], ["M9", 466.960, 226.960], ["M9", 466.960, 266.960], ["M9", 506.960, 26.960], ["M9", 506.960, 66.960], ["M9", 506.960, 106.960], ["M9", 506.960, 146.960], ["M9", 506.960, 186.960], ["M9", 506.960, 226.960], ["M9", 506.960, 266.960]]
