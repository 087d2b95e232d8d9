# Neighbor force tile, 1.1 GHz speed grade: the same master outline and pins as the 1.0 GHz grade
kind = "block"
kit = "asap7"
cells = 56000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Outline at the specification's 60% utilization and width over height 0.5
[[goal]]
figure = "die_area_um2"
max = 7000
