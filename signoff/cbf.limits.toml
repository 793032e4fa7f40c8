kind = "block"
kit = "asap7"
cells = 50000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeram7_128x64 = 1.5

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0416
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 0.415]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[goal]]
figure = "bench_interval_cycles"
max = 640

[[goal]]
figure = "bench_max_latency_max_cycles"
max = 1320

[[goal]]
figure = "latency_spread_cycles"
value = "bench_max_latency_max_cycles - bench_min_latency_min_cycles"
max = 0
