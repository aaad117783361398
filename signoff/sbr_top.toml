# the bump feed points are written by the power-grid step (make LEVEL=sbr_top pdn)
# and committed; [[rebuilt]] holds the copy to the built file
include = ["signoff/sbr_top.limits.toml", "signoff/sbr_top.power.toml"]
design = "designs/sbr_top.json"
patience = 3
# ctl_clk is clk halved with rising edges aligned
related_clocks = [["clk", "ctl_clk"]]

[files]
synth = "build/sbr_top/synth.v"
def = "build/sbr_top/final.def"
gds = "build/sbr_top/final.gds"

# the power window is the workload's burst, with every bank and readout port active
[power]
workload = "test=workload"
from_ns = "burst_start_ns"
to_ns = "burst_end_ns"

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "sbr_layer"
lef = "build/sbr_layer/views/sbr_layer.lef"
gds = "build/sbr_layer/final.gds"
lib = { slow = "build/sbr_layer/views/sbr_layer_SS.lib", typical = "build/sbr_layer/views/sbr_layer_TT.lib", fast = "build/sbr_layer/views/sbr_layer_FF.lib" }

[[mode]]
name = "func"
sdc = ["constraints/sbr_top.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/sbr_top.sdc"]

[[mode]]
name = "scan_capture"
sdc = ["constraints/sbr_top.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/sbr_top.sdc"]

[[mode]]
name = "tap"
sdc = ["constraints/sbr_top.sdc"]

# port budgets beyond the specification's: the scan modes (the tester's 40% of
# 10 ns), the tap mode (functional budgets kept while the core clocks are held)
# and the scan ports in the functional modes

[[timing.port]]
name = ["cp_*", "up_*", "ifft*", "ul_*", "s_axil_*", "scan_*", "rst_n", "ctl_rst_n"]
modes = ["scan_shift", "scan_capture"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["tap_*"]
modes = ["scan_shift", "scan_capture"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = ["cp_*", "up_*", "scan_*"]
modes = ["tap"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.42]

[[timing.port]]
name = ["ifft*"]
modes = ["tap"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]

[[timing.port]]
name = ["ul_*"]
modes = ["tap"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

[[timing.port]]
name = ["s_axil_*"]
modes = ["tap"]
input_ns = [0.0, 0.75]
output_ns = [0.0, 0.75]

[[timing.port]]
name = ["scan_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.42]

[[rebuilt]]
committed = "signoff/sbr_top.power.toml"
built = "build/sbr_top/reports/power_sources.toml"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latches between a top segment and a partition segment, and between the clk and ctl_clk trees"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ctl_rst_n", "trst_n"]
modes = ["func", "mbist", "tap"]
reason = "each domain's reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.bist_select", "u_tap.bist_start", "u_mbist_ctrl.status_done"]
reason = "BIST select and start from tck into clk, and BIST done back into tck"

[[crossing]]
scheme = "qualified"
from = ["u_mbist_ctrl.status_fail"]
reason = "fail flags are held once BIST is done, and read in tck only after the synchronized done"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, lockup latches and chains are put in by the layout flow after synthesis"
