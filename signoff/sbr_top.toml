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

# the C-plane table cases, which the main bench's fixed test names do not cover
[[extra_bench]]
top = "sbr_cplane_tb"
files = ["tb/sbr_tb_pkg.sv", "tests/cplane_tb.sv"]
plusargs = [
  "+test=cplane_early_end",
  "+test=cplane_bad_slot_a",
  "+test=cplane_bad_slot_b",
  "+test=cplane_bad_late",
  "+test=cplane_empty_slot",
  "+test=cplane_range_open",
  "+test=cplane_empty_run",
  "+test=cplane_layer_ahead",
  "+test=cplane_late_packet",
]

# BIST select falling during traffic, through MBIST_CTRL and through trst_n
[[extra_bench]]
top = "sbr_bist_select_tb"
files = ["tb/sbr_tb_pkg.sv", "tests/bist_select_tb.sv"]
plusargs = ["+select_fall=ctrl", "+select_fall=trst"]

# U-plane beats lost to a C-plane packet for the held slot and to one that opens a table
[[extra_bench]]
top = "sbr_cplane_bubble_tb"
files = ["tb/sbr_tb_pkg.sv", "tests/cplane_bubble_tb.sv"]

# the AXI4-Lite readies after core resets of 16 to 23 cycles that lose no request
[[extra_bench]]
top = "sbr_axil_reset_tb"
files = ["tb/sbr_tb_pkg.sv", "tests/axil_reset_tb.sv"]

# the AW channel's count of lost requests running round during a core reset, which only the
# edge at which s_axil_awready rises shows, in the bench of the readies after a core reset
[[fault]]
name = "aw_cleared"
patch = "tests/faults/aw_cleared.patch"
command = "scripts/run_bench.sh --verilator-only 'AXI4-Lite readies after a core reset'"
says = "s_axil_awready rose"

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
what = "unread_input"
names = [
  "cp_tdata[63]",
  "s_axil_araddr[0]",
  "s_axil_araddr[1]",
  "s_axil_awaddr[0]",
  "s_axil_awaddr[1]",
  "up_tdata[220]",
  "up_tdata[221]",
  "up_tdata[222]",
  "up_tdata[223]",
  "up_tdata[224]",
  "up_tdata[225]",
  "up_tdata[226]",
  "up_tdata[227]",
  "up_tdata[228]",
  "up_tdata[229]",
  "up_tdata[230]",
  "up_tdata[231]",
  "up_tdata[232]",
  "up_tdata[233]",
  "up_tdata[234]",
  "up_tdata[235]",
  "up_tdata[236]",
  "up_tdata[237]",
  "up_tdata[238]",
  "up_tdata[239]",
  "up_tdata[240]",
  "up_tdata[241]",
  "up_tdata[242]",
  "up_tdata[243]",
  "up_tdata[244]",
  "up_tdata[245]",
  "up_tdata[246]",
  "up_tdata[247]",
  "up_tdata[248]",
  "up_tdata[249]",
  "up_tdata[250]",
  "up_tdata[251]",
  "up_tdata[252]",
  "up_tdata[253]",
  "up_tdata[254]",
  "up_tdata[255]",
]
reason = "bits that the formats leave unused: up_tdata above the exponent, the reserved top bit of the C-plane header, and the byte offset of the 32-bit AXI4-Lite registers"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latches between a top segment and a partition segment, and between the clk and ctl_clk trees"

[[crossing]]
scheme = "other"
from = ["trst_n"]
to = ["u_tap.*"]
modes = ["mbist", "tap"]
reason = "IEEE 1149.1 has TRST clear the TAP without tck: the clear reaches the state, instruction and control flops through the synchronizer's asynchronous stage, and the release is synchronized to tck"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_layer0.rst_n", "u_layer1.rst_n", "u_layer2.rst_n", "u_layer3.rst_n"]
modes = ["func", "mbist", "tap"]
reason = "each partition takes the reset pin into its own reset synchronizer, which the partition's sign-off judges"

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
# the layout flow puts a top segment and a lockup latch before each partition's
# scan inputs; with scan_en at 0 those inputs reach no state of the partition,
# whose own equivalence is proved with scan_en at 0
hold = { scan_en = 0, test_mode = 0, "u_layer0/scan_in[0]" = 0, "u_layer0/scan_in[1]" = 0, "u_layer0/scan_in[2]" = 0, "u_layer0/scan_in[3]" = 0, "u_layer0/scan_in[4]" = 0, "u_layer0/scan_in[5]" = 0, "u_layer0/scan_in[6]" = 0, "u_layer0/scan_in[7]" = 0, "u_layer1/scan_in[0]" = 0, "u_layer1/scan_in[1]" = 0, "u_layer1/scan_in[2]" = 0, "u_layer1/scan_in[3]" = 0, "u_layer1/scan_in[4]" = 0, "u_layer1/scan_in[5]" = 0, "u_layer1/scan_in[6]" = 0, "u_layer1/scan_in[7]" = 0, "u_layer2/scan_in[0]" = 0, "u_layer2/scan_in[1]" = 0, "u_layer2/scan_in[2]" = 0, "u_layer2/scan_in[3]" = 0, "u_layer2/scan_in[4]" = 0, "u_layer2/scan_in[5]" = 0, "u_layer2/scan_in[6]" = 0, "u_layer2/scan_in[7]" = 0, "u_layer3/scan_in[0]" = 0, "u_layer3/scan_in[1]" = 0, "u_layer3/scan_in[2]" = 0, "u_layer3/scan_in[3]" = 0, "u_layer3/scan_in[4]" = 0, "u_layer3/scan_in[5]" = 0, "u_layer3/scan_in[6]" = 0, "u_layer3/scan_in[7]" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, lockup latches and chains are put in by the layout flow after synthesis"
