include = "signoff/zsd_lane.limits.toml"
design = "designs/zsd_lane.json"

# Flow outputs
# The final database is the clock fanout split's, on the third sign-off ECO
# round's; each round reads the parasitics of the database before it, with
# -D final=6_final, 7_eco and 8_eco.
[vars]
final = "10_fanout"

[files]
synth = "build/zsd_lane/1_synth.v"
odb = "build/zsd_lane/$final.odb"
gds = "build/zsd_lane/zsd_lane.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_256x48_c2_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_64x64_c2_bm_bist.v"]

# The lane's reset bench writes directory entries of all ones through the BIST port, so every bit
# of eb_dir_rdata is seen to clear. The top's bench is not listed, because the command's extra
# benches are benches of the same top, here zsd_lane.
[[extra_bench]]
top = "zsd_lane_reset_tb"
files = ["tb/zsd_lane_reset_tb.sv"]
plusargs = [""]

# Modes: one SDC a level, switched by SIGNOFF_MODE
[[mode]]
name = "func"
sdc = ["sdc/zsd_lane.sdc"]

[[mode]]
name = "mbist"
sdc = ["sdc/zsd_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/zsd_lane.sdc"]

# Scan is stitched by the flow after synthesis.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow at placement, and the RTL ties the chain outputs low"

# Lane port budgets, derived from the top's wire lengths in the constraints document
[[timing.port]]
name = "link_*"
modes = ["func", "mbist"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "eb_*"
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "bist_*"
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "rst_n"
modes = ["func", "mbist"]
input_ns = [0.0, 4.5]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "link_*"
modes = ["shift"]
input_ns = [0.0, 16.5]
output_ns = [0.0, 16.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.0, 20.5]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 19.5]
output_ns = [0.0, 19.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "clk"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_*"
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "test_mode"
driver = "sg13g2_buf_4"

# Register port bits that no lane register has
[[allow]]
what = "constant_output"
names = ["cfg_rdata[13]", "cfg_rdata[14]", "cfg_rdata[15]"]
reason = "no lane register has bits 15 to 13: the code tables are at most 13 bits wide, and CTRL, STATUS, ERRORS and ESCAPE leave them zero (Asana-ZSD interface, section Lane page)"
