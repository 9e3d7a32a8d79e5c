# Amla-BVH sign-off limits (A0)

kind = "block"
kit = "asap7"
cells = 160000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_slew_ns = 0.140

# Core clock, functional mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.714
uncertainty_ns = [0.005, 0.020]

# AXI4-Lite clock, functional mode
[[timing.clock]]
name = ["s_axi_aclk"]
modes = ["func"]
period_ns = 1.428
uncertainty_ns = [0.005, 0.020]

# Both clocks in scan shift
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.005, 0.020]

# Triangle ports
[[timing.port]]
name = ["tri0_*", "tri1_*"]
modes = ["func"]
input_ns = [0.0, 0.285]
output_ns = [0.0, 0.285]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# Node port
[[timing.port]]
name = ["node_*"]
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# AXI4-Lite port
[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.715]
output_ns = [0.0, 0.715]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# Build-done interrupt
[[timing.port]]
name = ["irq"]
modes = ["func"]
output_ns = [0.0, 0.390]
load_ff = 4.0

# Core reset and any other port, functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.285]
output_ns = [0.0, 0.285]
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

# SRAM power for the IR-drop analysis, per instance
[power.macro_mw]
fakeram_256x64 = 3.0
fakeram7_256x32 = 3.0
fakeregfile_32x46 = 2.5
fakeregfile_64x64 = 2.5
fakeregfile_128x64 = 2.5

# Sustained throughput of the workload run
# The block is built with one lane (LANES = 1), which takes one triangle a
# cycle less at most 5% between chunks.
[[goal]]
figure = "bench_triangles_per_kcycle"
min = 950

# Outline fixed at RTL freeze: 256.392 x 102.330 um, 2.5:1, 62% of the
# scan netlist and its memories
[[goal]]
figure = "die_area_um2"
max = 26237
