# Asana-ZSD lane partition: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 32000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "core_clk"
modes = ["func", "mbist"]
period_ns = 7.518
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

[[goal]]
figure = "bench_link_words_per_cycle"
min = 0.99

[[goal]]
figure = "bench_lane_samples_per_cycle"
min = 2.0

# outline of one lane at 52% utilization
[[goal]]
figure = "die_area_um2"
max = 1150000
