# Amla-BVH sign-off configuration, dual-lane derivative top
include = ["signoff/amla_bvh_dual.limits.toml"]
design = "designs/amla_bvh_dual.json"
patience = 3
related_clocks = [["clk", "s_axi_aclk"]]

# Layout
# The lane's views are the early ones that make top-lane-views writes,
# until the lane is released.
[files]
synth = "build/top/synth/amla_bvh.v"
def = "build/top/flow/final.def"
gds = "build/top/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/amla_bvh_dual.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/amla_bvh_dual.sdc"]

# The hardened lane
[[macro]]
name = "amla_lane"
lef = "build/top/lane/amla_lane.lef"
gds = "build/top/lane/amla_lane.gds"
lib = { slow = "build/top/lane/amla_lane_ss.lib", typical = "build/top/lane/amla_lane_tt.lib", fast = "build/top/lane/amla_lane_ff.lib" }

# Memories inside the lanes
[[macro]]
name = "fakeregfile_32x46"
model = ["sim/macros/fakeregfile_32x46.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/macros/fakeram7_256x32.v"]

# Scan chains
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's flip-flops are swapped for scan flip-flops after the floorplan and chained by location after the first placement, with the lanes' chains joined to the block's scan ports"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp", "s_axi_rresp"]
reason = "every AXI4-Lite response is OKAY, so both response codes are tied"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "the registers are 32-bit words, so the byte offset within a word is not decoded"

