# Amla-BVH sign-off limits (1.60 GHz speed grade)

kind = "block"
kit = "asap7"
cells = 160000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# B0 rules: 100 ps on signal nets
[timing]
max_slew_ns = 0.100

# Core clock, functional mode, with B0 hold uncertainty
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.625
uncertainty_ns = [0.010, 0.020]

# AXI4-Lite clock, functional mode
[[timing.clock]]
name = ["s_axi_aclk"]
modes = ["func"]
period_ns = 1.250
uncertainty_ns = [0.010, 0.020]

# Both clocks in scan shift
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.020]

# Triangle ports, the 1.40 GHz share of the period
[[timing.port]]
name = ["tri0_*", "tri1_*"]
modes = ["func"]
input_ns = [0.0, 0.250]
output_ns = [0.0, 0.250]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# Node port
[[timing.port]]
name = ["node_*"]
modes = ["func"]
input_ns = [0.0, 0.280]
output_ns = [0.0, 0.280]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# AXI4-Lite port
[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.626]
output_ns = [0.0, 0.626]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# Build-done interrupt
[[timing.port]]
name = ["irq"]
modes = ["func"]
output_ns = [0.0, 0.342]
load_ff = 4.0

# Core reset and any other port, functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.250]
output_ns = [0.0, 0.250]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# Every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# SRAM power for the IR-drop analysis, per instance, scaled to 1.60 GHz
[power.macro_mw]
fakeram_256x64 = 3.43
fakeram7_256x32 = 3.43
fakeregfile_32x46 = 2.86
fakeregfile_64x64 = 2.86
fakeregfile_128x64 = 2.86

# Sustained throughput of the workload run, one lane
[[goal]]
figure = "bench_triangles_per_kcycle"
min = 950

# The released outline, 256.392 x 102.330 um, so the speed grade drops into
# the same chip floorplan
[[goal]]
figure = "die_area_um2"
max = 26237
