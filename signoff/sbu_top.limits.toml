kind = "block"
kit = "asap7"
cells = 70000

[limits]
ir_drop_pct = 2.0

[timing]
max_delay_ns = 0.833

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

[[timing.clock]]
name = "apb_clk"
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# link layer, west edge
[[timing.port]]
name = "d2h_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "h2d_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# coherence engine, north edge
[[timing.port]]
name = "snp_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# mesh stop, east edge
[[timing.port]]
name = "mesh_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# APB, south edge
[[timing.port]]
name = "apb_p*"
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# scan pins, south edge
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# every other port, clocks, resets and static test inputs included
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x64 = 4.0 }

[[goal]]
figure = "bench_lines_per_kcycle"
min = 1000

[[goal]]
figure = "bench_stream_lines_per_kcycle"
min = 1000

[[goal]]
figure = "bench_latency_cycles"
max = 12

[[goal]]
figure = "bench_mbist_cycles"
max = 49999
