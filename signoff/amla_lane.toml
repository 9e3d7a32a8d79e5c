# Amla-BVH sign-off configuration, lane of the dual-lane derivative
include = ["signoff/amla_lane.limits.toml"]
design = "designs/amla_lane.json"
patience = 3

# Layout
# The lane's [files], its [[mode]] constraints and the port budgets of
# every lane port ([[timing.port]]) are added with the lane's layout.

# Memories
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
