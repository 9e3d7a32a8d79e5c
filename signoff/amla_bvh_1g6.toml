# Amla-BVH sign-off configuration, 1.60 GHz speed grade
include = ["signoff/amla_bvh_1g6.limits.toml"]
name = "amla_bvh_1g6"
design = "designs/amla_bvh_1g6.json"
patience = 3
related_clocks = [["clk", "s_axi_aclk"]]

# The speed grade's RTL is the released RTL with the patches of rtl/1g6,
# and its layout is the routed database after the scripted ECO stage.
[files]
synth = "build/1g6/synth/amla_bvh.v"
def = "build/1g6/eco/amla_bvh_1g6.def"
gds = "build/1g6/eco/amla_bvh_1g6.gds"

[[mode]]
name = "func"
sdc = ["constraints/amla_bvh_1g6.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/amla_bvh_1g6.sdc"]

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

# Hand-off views, rebuilt by make 1g6-handoff
[[rebuilt]]
committed = "handoff/1g6/amla_bvh_1g6.lef"
built = "build/1g6/handoff/amla_bvh_1g6.lef"

[[rebuilt]]
committed = "handoff/1g6/amla_bvh_1g6_*.lib"
built = "build/1g6/handoff/amla_bvh_1g6_*.lib"

[[rebuilt]]
committed = "handoff/1g6/amla_bvh_1g6_func_*.sdc"
built = "build/1g6/handoff/amla_bvh_1g6_func_*.sdc"

[[rebuilt]]
committed = "handoff/1g6/amla_bvh_1g6_shift_*.sdc"
built = "build/1g6/handoff/amla_bvh_1g6_shift_*.sdc"

# Core reset sweep
# rst_n alone falls at edges spread over a chunk, its sort and its build,
# for one to three cycles, and the next two chunks must build exactly.
[[extra_bench]]
top = "amla_reset_sweep_tb"
files = ["tb/amla_axi_master.sv", "tests/1g6/amla_reset_sweep_tb.sv"]
timescale = "1ns/1ps"
plusargs = [
    "+case=mixed +trials=24 +span=480 +seed=1",
    "+case=mixed +trials=24 +span=480 +min_size=100 +seed=2",
    "+case=keys +trials=16 +span=400 +min_size=64 +seed=3",
]
