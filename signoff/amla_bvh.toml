# Amla-BVH sign-off configuration, A0
include = ["signoff/amla_bvh.limits.toml", "signoff/amla_bvh_design.toml"]

[files]
synth = "build/synth/amla_bvh.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/amla_bvh.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/amla_bvh.sdc"]

# Hand-off views, rebuilt by make handoff-a0
[[rebuilt]]
committed = "handoff/a0/amla_bvh_a0.lef"
built = "build/handoff/a0/amla_bvh_a0.lef"

[[rebuilt]]
committed = "handoff/a0/amla_bvh_a0_*.lib"
built = "build/handoff/a0/amla_bvh_a0_*.lib"

[[rebuilt]]
committed = "handoff/a0/amla_bvh_a0_func_*.sdc"
built = "build/handoff/a0/amla_bvh_a0_func_*.sdc"

[[rebuilt]]
committed = "handoff/a0/amla_bvh_a0_shift_*.sdc"
built = "build/handoff/a0/amla_bvh_a0_shift_*.sdc"
