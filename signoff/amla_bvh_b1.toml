# Amla-BVH sign-off configuration, B1
include = ["signoff/amla_bvh.limits.toml"]
name = "amla_bvh_b1"
design = "designs/amla_bvh_b1.json"
patience = 3
related_clocks = [["clk", "s_axi_aclk"]]

# B1 is a new run of the one-lane block on the RTL that make b1-rtl writes:
# the A0 flow, then the B0 repair on its routed database.
[files]
synth = "build/b1/run/synth/amla_bvh.v"
def = "build/b1/run/eco/amla_bvh_b1.def"
gds = "build/b1/run/eco/amla_bvh_b1.gds"

# The B0 constraints tighten hold uncertainty to 10 ps and the signal
# transition limit to 100 ps.
[[mode]]
name = "func"
sdc = ["constraints/amla_bvh_b0.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/amla_bvh_b0.sdc"]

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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and chained by location after the first placement"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp", "s_axi_rresp"]
reason = "every AXI4-Lite response is OKAY, so both response codes are tied"

[[allow]]
what = "constant_output"
names = ["tri1_ready"]
reason = "the block is built with one lane, so the second triangle slot is never ready"

[[allow]]
what = "unread_input"
names = ["tri1_valid", "tri1_last", "tri1_tag", "tri1_id", "tri1_data"]
reason = "the block is built with one lane, so the second triangle slot is not read"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "the registers are 32-bit words, so the byte offset within a word is not decoded"

[frozen]
start = "build/b1/run/flow/final.def"
keep = ["clock_tree", "pins", "pin_order", "outline", "ports", "logic"]
reason = "the B0 repair only resizes cells and adds buffers on B1's own routed database"

# At most 4% more instances than B1 before the repair: 90,836 instances
# without fill, decap and tap cells, memories counted in
[[goal]]
figure = "cells_added"
max = 3633

# Hand-off views, rebuilt by make handoff-b1
[[rebuilt]]
committed = "handoff/b1/amla_bvh_b1.lef"
built = "build/handoff/b1/amla_bvh_b1.lef"

[[rebuilt]]
committed = "handoff/b1/amla_bvh_b1_*.lib"
built = "build/handoff/b1/amla_bvh_b1_*.lib"

[[rebuilt]]
committed = "handoff/b1/amla_bvh_b1_func_*.sdc"
built = "build/handoff/b1/amla_bvh_b1_func_*.sdc"

[[rebuilt]]
committed = "handoff/b1/amla_bvh_b1_shift_*.sdc"
built = "build/handoff/b1/amla_bvh_b1_shift_*.sdc"
