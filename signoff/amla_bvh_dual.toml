# Amla-BVH sign-off configuration, dual-lane derivative top
include = ["signoff/amla_bvh_dual.limits.toml"]
design = "designs/amla_bvh_dual.json"
patience = 3
related_clocks = [["clk", "s_axi_aclk"]]

# Layout
# The top's [files], its [[mode]] constraints and the hardened lane's
# [[macro]] (lef, gds and lib) are added with the top's layout.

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

[[allow]]
what = "constant_output"
names = ["s_axi_bresp", "s_axi_rresp"]
reason = "every AXI4-Lite response is OKAY, so both response codes are tied"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "the registers are 32-bit words, so the byte offset within a word is not decoded"
