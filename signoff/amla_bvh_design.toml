# Amla-BVH sign-off settings shared by A0 and B0
design = "design.json"
patience = 3
related_clocks = [["clk", "s_axi_aclk"]]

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
