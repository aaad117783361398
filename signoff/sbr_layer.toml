include = "signoff/sbr_layer.limits.toml"
design = "designs/sbr_layer.json"

[files]
synth = "build/sbr_layer/synth.v"
def = "build/sbr_layer/final.def"
gds = "build/sbr_layer/final.gds"

# the power window is the workload's burst, with every bank and readout port active
[power]
workload = "test=workload"
from_ns = "burst_start_ns"
to_ns = "burst_end_ns"

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

# the range-list table of the top, which the bench builds around the partition
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/sbr_layer.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/sbr_layer.sdc"]

[[mode]]
name = "scan_capture"
sdc = ["constraints/sbr_layer.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/sbr_layer.sdc"]

# boundary budgets: the top takes 55% of the period on every path across the edge

[[timing.port]]
name = ["prb_*", "ifft_*", "bist_*", "cfg_*", "scan_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.518]
output_ns = [0.0, 0.518]

[[timing.port]]
name = ["*"]
modes = ["scan_shift", "scan_capture"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "the partition's own reset synchronizer"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in by the layout flow after synthesis"
