kind = "block"
kit = "asap7"
cells = 130000

[limits]
ir_drop_pct = 1.0

[[timing.clock]]
name = "core_clk"
modes = ["func", "mbist"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram7_64x256 = 5.0, fakeregfile_64x64 = 2.0 }

# outline at 62% utilization after routing, 305.856 x 95.04 um
[[goal]]
figure = "die_area_um2"
max = 29069
