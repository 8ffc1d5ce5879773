kind = "block"
kit = "asap7"
cells = 26000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x128 = 5.0 }

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "pclk"
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name = "req*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.6]

[[timing.port]]
name = "fetch*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "dispatch*"
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]
load_ff = 10.0

[[timing.port]]
name = "apb_*"
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = "scan_*"
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_requests_per_cycle"
min = 3.99

[[goal]]
figure = "bench_max_fill_to_fetch_cycles"
max = 12

[[goal]]
figure = "bench_max_fetch_to_dispatch_cycles"
max = 4

[[goal]]
figure = "die_area_um2"
min = 45005
max = 45015
