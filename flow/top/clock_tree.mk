# Top clock tree settings

# Build both trees with a skew bound
# The tree builder balances each lane's clock pin by the insertion delay in
# the lane's timing view, so 30 ps holds over the top's registers and the
# lanes' registers together at the slow corner.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 30

# The top has no memories of its own, and the lanes' clock pins stay on the
# tree, so no clock pin is taken off its net.
export MACRO_CLOCK_PINS     = none
export PRE_CTS_TCL          = $(LAYOUT_DIR)/clock_tree_start.tcl
export MEMORY_CLOCK_BUFFERS = BUFx4_ASAP7_75t_L

# Top register delay
# A buffer in front of the top's own registers, since the lanes come out
# later than their views give (flow/top/clock_tree_done.tcl). BUFx2 left
# 19.4 ps (SS) and 29.0 ps (FF) over every sink of both levels, and BUFx4
# 23.0 and 24.1 ps, which keeps 6 ps to the 30 ps at both corners.
export TOP_REGISTER_DELAY_BUFFER = BUFx4_ASAP7_75t_L

# Register clock delay
# The register block's tree is delayed at its root until its mean insertion
# meets the core clock's mean over every register of both levels, each lane
# counted at its pin plus its view's insertion (flow/top/clock_tree_done.tcl).
export DELAYED_CLOCK_PORT = s_axi_aclk
export CLOCK_DELAY_BUFFER = BUFx4_ASAP7_75t_L

# Repair after the tree, with port delays from the mean clock arrival
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(TOP_LAYOUT_DIR)/clock_tree_done.tcl
export LAYOUT_CONSTRAINTS     = $(TOP_SDC)

# Repair margins from the tree on
export LAYOUT_SETUP_MARGIN = 5
export LAYOUT_HOLD_MARGIN  = 10

# Hold repair may use the LVT delay cells
export HOLD_DELAY_CELLS = HB*_ASAP7_75t_L
