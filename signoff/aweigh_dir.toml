include = "signoff/aweigh_dir.limits.toml"
design = "designs/aweigh_dir.json"
patience = 3

# The partitions' timing views; an early run before the views exist points them at the placed ones.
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

# Scan ports carry no functional data in func mode, so they keep only 10% of the period outside.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.0952]
output_ns = [0.0, 0.0952]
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

[power]
workload = "test=workload"
