kind = "block"
kit = "asap7"
cells = 52000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeregfile_64x64 = 1.5, fakeregfile_128x64 = 1.5 }

[[timing.clock]]
name = ["clk"]
modes = ["func", "mbist"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func", "shift", "mbist"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# Outline at 54% utilization, with the tree, repair, hold buffers, taps and
# macros in (6,442 um2 on the frozen RTL), aspect 1 to 1.5, rows and tracks
# rounded.
[[goal]]
figure = "die_area_um2"
max = 12200
