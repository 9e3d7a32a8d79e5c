# Amla-BVH sign-off configuration, B0
include = ["signoff/amla_bvh.limits.toml", "signoff/amla_bvh_design.toml"]
name = "amla_bvh_b0"

# B0 is repaired on the routed A0 database and keeps its synthesized
# netlist, since the function does not change.
[files]
synth = "build/synth/amla_bvh.v"
def = "build/b0/amla_bvh_b0.def"
gds = "build/b0/amla_bvh_b0.gds"

# The B0 constraints tighten hold uncertainty to 10 ps and the signal
# transition limit to 100 ps.
[[mode]]
name = "func"
sdc = ["constraints/amla_bvh_b0.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/amla_bvh_b0.sdc"]

[frozen]
start = "build/flow/final.def"
keep = ["clock_tree", "pins", "pin_order", "outline", "ports", "logic"]
reason = "B0 only resizes cells and adds buffers on the routed A0 database"

# At most 4% more instances than A0: 88,804 instances without fill, decap
# and tap cells, memories counted in
[[goal]]
figure = "cells_added"
max = 3552

# Hand-off views, rebuilt by make handoff-b0
[[rebuilt]]
committed = "handoff/b0/amla_bvh_b0.lef"
built = "build/handoff/b0/amla_bvh_b0.lef"

[[rebuilt]]
committed = "handoff/b0/amla_bvh_b0_*.lib"
built = "build/handoff/b0/amla_bvh_b0_*.lib"

[[rebuilt]]
committed = "handoff/b0/amla_bvh_b0_func_*.sdc"
built = "build/handoff/b0/amla_bvh_b0_func_*.sdc"

[[rebuilt]]
committed = "handoff/b0/amla_bvh_b0_shift_*.sdc"
built = "build/handoff/b0/amla_bvh_b0_shift_*.sdc"
