# Amla-BVH constraints, B0

# Read the A0 constraints
# B0 keeps every A0 constraint and tightens hold and signal transition.
source [file join [file dirname [file normalize [info script]]] amla_bvh.sdc]

# Hold uncertainty on each clock
set_clock_uncertainty -hold 10 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks s_axi_aclk]

# Hold uncertainty on the crossings
# The integration skew of 25 ps still comes on top of each clock's own.
foreach {launch capture} {clk s_axi_aclk s_axi_aclk clk} {
    set_clock_uncertainty -hold [expr {10 + $integration_skew}] -from [get_clocks $launch] -to [get_clocks $capture]
}

# Limit transitions
set_max_transition 100 [current_design]
set_max_transition -clock_path 80 [all_clocks]
