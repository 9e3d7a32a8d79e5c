# Clock tree settings

# Build both trees with a skew bound
# The tree builder would otherwise trade skew for slack. 30 ps holds over
# every sink of a clock, gated and ungated, at the slow corner.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 30

# Memory clock pins
export MACRO_CLOCK_PINS = clk rclk wclk
export PRE_CTS_TCL      = $(LAYOUT_DIR)/clock_tree_start.tcl
export MEMORY_CLOCK_BUFFERS = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L \
                              BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L \
                              BUFx24_ASAP7_75t_L

# Register clock delay
# The register block's tree is about 70 ps shorter than the core clock's,
# and is delayed at its root to match.
export DELAYED_CLOCK_PORT = s_axi_aclk
export CLOCK_DELAY_BUFFER = BUFx4_ASAP7_75t_L

# Repair after the tree, with port delays from the mean clock arrival
# The flow's own repair would run with the port delays from before the tree,
# so the repair moves into the hook, after the constraints are read again.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(LAYOUT_DIR)/clock_tree_done.tcl
export LAYOUT_CONSTRAINTS     = $(LAYOUT_SDC)

# Repair margins from the tree on
# They are set in the hooks of the clock tree and global route, because the
# floorplan step reads the flow's own margin variables too.
export LAYOUT_SETUP_MARGIN = 5
export LAYOUT_HOLD_MARGIN  = 10

# Hold repair may use the LVT delay cells
export HOLD_DELAY_CELLS = HB*_ASAP7_75t_L
