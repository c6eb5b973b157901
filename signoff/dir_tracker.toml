include = "signoff/dir_tracker.limits.toml"
design = "designs/dir_tracker.json"

[files]
synth = "build/dir_tracker/synth/dir_tracker.v"
def = "build/dir_tracker/7_finish.def"
gds = "build/dir_tracker/dir_tracker.gds"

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

[power]
workload = "test=workload"
