kind = "block"
kit = "ihp-sg13g2"
cells = 24000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 7.0765
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = "clk_afe"
modes = ["func"]
period_ns = 28.300
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 50.0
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

[[timing.port]]
name = "tin*"
modes = ["func"]
input_ns = [0.0, 3.2]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "tout*"
modes = ["func"]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "sf_strobe"
modes = ["func"]
input_ns = [0.0, 3.8]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "nco_*"
modes = ["func"]
input_ns = [0.0, 11.3]
output_ns = [0.0, 11.3]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[goal]]
figure = "bench_max_latency_cycles"
max = 13

[[goal]]
figure = "bench_max_latency_spread_cycles"
max = 0

[[goal]]
figure = "bench_max_symbol_cycles"
max = 35328

# Outline at RTL freeze: four partitions at 53% utilization stacked with
# channels of at most 30 um, the top band, and the side and south strips.
[[goal]]
figure = "die_area_um2"
max = 6530000
