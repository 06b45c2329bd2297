kind = "block"
kit = "asap7"
cells = 26000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["func", "capture", "mbist", "tap"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["tck"]
modes = ["func", "shift", "capture", "mbist", "tap"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["key_*", "res_*"]
modes = ["func", "shift", "capture", "mbist", "tap"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.45]
load_ff = 5.0

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
load_ff = 10.0

[[timing.port]]
name = ["tms", "tdi", "tdo", "trst_n"]
modes = ["func", "shift", "capture", "mbist", "tap"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
load_ff = 10.0

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[goal]]
figure = "bench_lookups_per_kcycle"
min = 1000

[[goal]]
figure = "bench_latency_cycles"
max = 21

[[goal]]
figure = "die_area_um2"
max = 261000
