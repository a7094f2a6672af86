include = "signoff/zsd_top.limits.toml"
design = "designs/zsd_top.json"
# The top is 6.4 mm2 with four lanes: its tools get three times the time-outs.
patience = 3

# The kit's extra DRC rules are left out at the top, as a release of over
# 10,000 cells leaves them out: in the first whole run they had not ended
# after 80 minutes. The lane's runs keep them.
[decks]
extra_rules = false

# Flow outputs
[files]
synth = "build/zsd_top/1_synth.v"
odb = "build/zsd_top/$final.odb"
gds = "build/zsd_top/zsd_top.gds"

# The early run takes the placed lane's views; the whole run takes the routed
# lane's, with -D lane_views=build/zsd_lane/final.
[vars]
lane_views = "build/zsd_lane"
# The final database is the third sign-off ECO's with the Metal2 jogs at
# the SRAM pins straightened (flow/pin_jogs.tcl); each ECO reads the
# parasitics of the database before it, with -D final=6_route, 7_eco and
# 8_eco.
final = "10_jogs"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_256x48_c2_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_64x64_c2_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_256x64_c2_bm_bist.v"]

# Modes: one SDC a level, switched by SIGNOFF_MODE
[[mode]]
name = "func"
sdc = ["sdc/zsd_top.sdc"]

[[mode]]
name = "mbist"
sdc = ["sdc/zsd_top.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/zsd_top.sdc"]

# Scan is stitched by the flow after synthesis.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow at placement, and the RTL ties the chain outputs low"

# The limits give these inputs no driver in func and mbist.
[[timing.port]]
name = "clk"
modes = ["func", "mbist"]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "rst_n"
modes = ["func", "mbist"]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_*"
modes = ["func", "mbist"]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "test_mode"
modes = ["func", "mbist"]
driver = "sg13g2_buf_4"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "asserted asynchronously, released through the two-register synchronizer at the clock entry"

# Read-data bits that the lane ties low have no arc in its timing view.
[[crossing]]
scheme = "static"
from = ["u_lane*.cfg_rdata[13]", "u_lane*.cfg_rdata[14]", "u_lane*.cfg_rdata[15]"]
to = ["u_reg_port.cfg_rdata_q"]
reason = "bits 15 to 13 of a lane's read data are tied low inside the lane (Asana-ZSD interface, section Lane page), so its timing view gives them no arc and they never change"

# The scan inputs are timed in shift mode only.
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_lane*.scan_in"]
modes = ["func", "mbist"]
reason = "with scan_en held low in func and mbist, no lane flop takes its scan input; the shift mode times these paths against the chain clock"

# The hardened lane, from its own flow
[[macro]]
name = "zsd_lane"
gds = "build/zsd_lane/zsd_lane.gds"
lef = "$lane_views/zsd_lane.lef"
lib = { slow = "$lane_views/zsd_lane_slow.lib", typical = "$lane_views/zsd_lane_typ.lib", fast = "$lane_views/zsd_lane_fast.lib" }

# Register write bits that no register has
[[allow]]
what = "unread_input"
names = ["reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the widest writable register at either level, a lane's LIMIT entry, has 13 bits, and the top page's only writable register, TOP_ERRORS, has 4, so bits 31 to 13 of a write are ignored (Asana-ZSD interface, section Registers)"
