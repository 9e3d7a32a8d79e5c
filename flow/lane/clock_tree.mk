# Lane clock tree settings

# Build the lane's tree with a skew bound
# The top balances each lane pin against its own registers within 30 ps over
# both levels, and leaves the lane 20 ps of its own. The routed tree spreads
# a few ps more than the builder's bound: with the builder on a gated clock
# of its own, a bound of 20 gave 21 ps over the registers at the slow corner
# once routed, so the bound leaves 5 ps for routing.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 15

# Memory clock pins
export MACRO_CLOCK_PINS = clk rclk wclk
export PRE_CTS_TCL      = $(LAYOUT_DIR)/clock_tree_start.tcl
export MEMORY_CLOCK_BUFFERS = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L \
                              BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L \
                              BUFx24_ASAP7_75t_L

# Repair after the tree, with port delays from the mean clock arrival
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(LANE_LAYOUT_DIR)/clock_tree_done.tcl
export LAYOUT_CONSTRAINTS     = $(LANE_SDC)

# Repair margins from the tree on
export LAYOUT_SETUP_MARGIN = 5
export LAYOUT_HOLD_MARGIN  = 10

# Hold repair may use the LVT delay cells
export HOLD_DELAY_CELLS = HB*_ASAP7_75t_L
