kind = "block"
kit = "asap7"
cells = 28000

[routing]
top_layer = "M7"

[limits]
ir_drop_pct = 1.5

[power]
macro_mw.fakeregfile_128x64 = 3.0

[timing]
max_delay_ns = 1.0

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk_d2"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk_d4"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.200]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk_d2"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]
optional = true

[[timing.clock]]
name = "clk_d4"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]
optional = true

[[timing.clock]]
name = "clk_ring"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]
optional = true

[[timing.port]]
name = "sample_*"
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "pilot_*"
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "div_sync"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "lane*"
modes = ["func"]
output_ns = [0.0, 0.9]

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[goal]]
figure = "bench_samples_per_cycle"
min = 16.0

# outline of four partitions, three channels and the west and lane strips at 2:1, fixed at RTL freeze (261.47 x 130.68 um)
[[goal]]
figure = "die_area_um2"
max = 34250.0
