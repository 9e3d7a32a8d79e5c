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
# Buffers in series in front of the top's own registers, since the lanes
# come out later than their views give (flow/top/clock_tree_done.tcl). The
# count follows the lane's tree. With lane-5 one BUFx4 left the top's 3,919
# registers 12 ps early at SS and a BUFx2 behind it gave 20.3 ps over every
# sink of both levels. lane-6's tree is about 27 ps shorter by its view,
# and flat on the routed top the spread at SS was 49.3 ps behind both
# buffers, 41.3 ps behind none (the top's registers early) and 28.5 ps
# behind one BUFx4 (19.7 ps at FF). The lane of the sorted-entry queue
# (lane-7) left the top's registers 27 to 30 ps late behind one BUFx4, with
# a spread of 43.9 ps at SS and 41.4 ps at FF, so no buffer stands there
# now. An empty list inserts none.
export TOP_REGISTER_DELAY_BUFFER =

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
