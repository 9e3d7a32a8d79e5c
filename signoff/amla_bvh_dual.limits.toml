# Amla-BVH dual-lane sign-off limits (dual-lane derivative, top level)

kind = "block"
kit = "asap7"
cells = 20000

# The top's share of the 2.5% per rail; each lane holds the other 1.5%
[limits]
ir_drop_pct = 1.0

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
period_ns = 0.714
uncertainty_ns = [0.010, 0.020]

# AXI4-Lite clock, functional mode
[[timing.clock]]
name = ["s_axi_aclk"]
modes = ["func"]
period_ns = 1.428
uncertainty_ns = [0.010, 0.020]

# Both clocks in scan shift
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.020]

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

# Sustained throughput of the workload run
# Two lanes, each at one triangle a cycle less at most 5% between chunks.
[[goal]]
figure = "bench_triangles_per_kcycle"
min = 1900

# Outline fixed at the derivative's RTL freeze: 2.5:1 with the long edge
# north, the smallest that holds both lanes, the north band and the
# channels, each level at 62% of its own area at the outline. The freeze
# of the change that stops the builder's holds from reaching the triangle
# ports inside a chunk fixes it anew, and its die area goal is locked then.
