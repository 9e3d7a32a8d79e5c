# Amla-BVH lane sign-off limits (dual-lane derivative, lane level)

kind = "block"
kit = "asap7"
cells = 140000

# The lane's share of the 2.5% per rail; the top holds the other 1.0%
[limits]
ir_drop_pct = 1.5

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

# Scan shift
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.020]

# SRAM power for the IR-drop analysis, per instance
[power.macro_mw]
fakeram_256x64 = 3.0
fakeram7_256x32 = 3.0
fakeregfile_32x46 = 2.5
fakeregfile_64x64 = 2.5
fakeregfile_128x64 = 2.5
