kind = "block"
kit = "ihp-sg13g2"
cells = 38000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 7.0765
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = "*"
modes = ["func"]
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.21]

# Outline at RTL freeze: the frozen netlist's standard cells at 53% of the core
# less its four SRAMs, rounded up to whole rows, plus the core-to-die margin.
[[goal]]
figure = "die_area_um2"
max = 1356000
