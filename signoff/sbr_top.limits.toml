kind = "block"
kit = "asap7"

# planned 16,000 cells of the top's own, doubled for the spread of synthesis settings
cells = 32000

[limits]
# 3% at 1.25 times peak power is 2.4% at peak, of which 2.0% is the top's
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"
# each active macro counts 3 mW in the peak burst
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram_256x64 = 3.0

# clocks, scan first since the first match binds

[[timing.clock]]
name = ["clk", "ctl_clk"]
modes = ["scan_shift", "scan_capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["clk"]
modes = ["func", "mbist", "tap"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["ctl_clk"]
modes = ["func", "mbist", "tap"]
period_ns = 1.882
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["tck"]
modes = ["func", "mbist", "tap", "scan_shift", "scan_capture"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.028]

# ingress

[[timing.port]]
name = ["cp_*", "up_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.42]

# readout

[[timing.port]]
name = ["ifft*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]

# uplink pass-through

[[timing.port]]
name = ["ul_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

# control

[[timing.port]]
name = ["s_axil_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.75]
output_ns = [0.0, 0.75]

# tap

[[timing.port]]
name = ["tap_*"]
modes = ["func", "mbist", "tap"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# drivers and loads

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# throughput

[[goal]]
figure = "bench_readout_rate_min"
min = 0.9

[[goal]]
figure = "bench_ingress_rate_peak"
min = 0.84

# outline

[[goal]]
# four partitions in a row with 12 um channels, the west region and the strips give 232,095 um2 at RTL freeze
figure = "die_area_um2"
max = 235000
