kind = "block"
kit = "asap7"

# planned 25,000 cells, doubled for the spread of synthesis settings
cells = 50000

[limits]
# 3% at 1.25 times peak power is 2.4% at peak, of which 0.4% is the partition's
ir_drop_pct = 0.4

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
corner = "SS"
# each active macro counts 3 mW in the peak burst
macro_mw.fakeram_256x128 = 3.0

# clocks, scan first since the first match binds

[[timing.clock]]
name = ["clk"]
modes = ["scan_shift", "scan_capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["clk"]
modes = ["func", "mbist"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

# outline

[[goal]]
# 52% utilization gives a core of 30,336 um2 and a die of 31,100 um2 at RTL freeze
figure = "die_area_um2"
max = 31500
