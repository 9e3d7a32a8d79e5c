# Timer settings for slack reports

# Time gate inputs one at a time
# laypnr lets the inputs of a gate that carry one signal switch together,
# which slows some arcs by up to 4 ps against the sign-off timer, which
# takes them one by one. Reports that are compared with sign-off turn it
# off. OpenROAD has no such command and needs nothing here.
if {[info commands set_joint_inputs] ne ""} {
    set_joint_inputs 0
}
