kind = "block"
kit = "asap7"
cells = 48000

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[limits]
ir_drop_pct = 1.0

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

# outline at the specification's 58% utilization, fixed at RTL freeze (184.73 x 28.08 um)
[[goal]]
figure = "die_area_um2"
max = 5200.0
