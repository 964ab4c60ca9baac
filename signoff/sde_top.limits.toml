kind = "block"
kit = "ihp-sg13g2"
cells = 10000

[timing]
max_delay_ns = 8.333

[[timing.clock]]
name = ["clk_axi"]
modes = ["func"]
period_ns = 16.666
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = ["link_*"]
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 7.5]
output_ns = [0.0, 7.5]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = ["ch_*"]
modes = ["func"]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[limits]
ir_drop_pct = 1.5

[[goal]]
figure = "bench_shift_pct"
min = 99.0

[[goal]]
figure = "bench_compression_ratio"
max = 2.0

[[goal]]
figure = "bench_start_latency_max_cycles"
max = 12

[[goal]]
figure = "start_latency_spread_cycles"
value = "bench_start_latency_max_cycles - bench_start_latency_min_cycles"
max = 0

[[goal]]
figure = "die_area_um2"
max = 11770000
