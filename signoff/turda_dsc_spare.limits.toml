kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"

[power]
macro_mw = { fakeram_256x64 = 1.5 }

[[timing.clock]]
name = ["wclk"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["servo_clk", "evt_clk"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.060]

[[timing.port]]
name = ["servo_*"]
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["evt_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[goal]]
figure = "bench_samples_per_cycle"
min = 2.0

[[goal]]
figure = "die_area_um2"
min = 26998.0
max = 27001.0
