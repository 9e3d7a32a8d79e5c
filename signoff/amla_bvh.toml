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
