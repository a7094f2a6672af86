# Asana-ZSD top level: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 24000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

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

# front-end links, north edge
[[timing.port]]
name = "link*"
modes = ["func", "mbist"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 20

# DAQ serializer, south edge
[[timing.port]]
name = "daq_*"
modes = ["func", "mbist"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 20

# slow-control register port, west edge
[[timing.port]]
name = "reg_*"
modes = ["func", "mbist"]
input_ns = [0.0, 4.1]
output_ns = [0.0, 4.1]
driver = "sg13g2_buf_4"
load_ff = 20

# MBIST start and status, from the same slow-control and test controller
[[timing.port]]
name = "mbist_*"
modes = ["func", "mbist"]
input_ns = [0.0, 4.1]
output_ns = [0.0, 4.1]
driver = "sg13g2_buf_4"
load_ff = 20

# scan ports, west edge: 40% of the shift period
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 20

# every other port while shifting is held to the tester's timing
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[goal]]
figure = "bench_daq_words_per_cycle"
min = 0.99

[[goal]]
figure = "bench_link_words_per_cycle"
min = 0.99

[[goal]]
figure = "bench_mbist_cycles"
max = 20000

# outline: four lanes at 52% utilization with 40 um channels, the top strip
# along the south edge, at about 4:1
[[goal]]
figure = "die_area_um2"
max = 6400000
