# Amla-BVH dual-lane top layout settings

export DESIGN_NAME     = amla_bvh
export DESIGN_NICKNAME = amla_bvh_dual
export PLATFORM        = asap7

# Script folders
# LAYOUT_DIR is the A0 flow, whose scripts the top runs unchanged where
# they serve, and TOP_LAYOUT_DIR holds the top's own.
TOP_LAYOUT_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
LAYOUT_DIR := $(patsubst %/,%,$(dir $(TOP_LAYOUT_DIR)))
export TOP_LAYOUT_DIR LAYOUT_DIR

# Netlist and constraints
TOP_NETLIST ?= $(LAYOUT_DIR)/../build/top/synth/amla_bvh.v
TOP_SDC     ?= $(LAYOUT_DIR)/../constraints/amla_bvh_dual.sdc
export VERILOG_FILES = $(TOP_NETLIST)
export SDC_FILE      = $(TOP_SDC)

# Lane views
# The lane is a hardened block. Its abstract, its SS and FF timing views
# and its GDS come from variables, so that each new lane drops in.
LANE_LEF    ?= $(LAYOUT_DIR)/../build/top/lane/amla_lane.lef
LANE_LIB_SS ?= $(LAYOUT_DIR)/../build/top/lane/amla_lane_ss.lib
LANE_LIB_FF ?= $(LAYOUT_DIR)/../build/top/lane/amla_lane_ff.lib
LANE_GDS    ?= $(LAYOUT_DIR)/../build/top/lane/amla_lane.gds
export ADDITIONAL_LEFS = $(LANE_LEF)
export ADDITIONAL_GDS  = $(LANE_GDS)
export TOP_LANE_MASTER = amla_lane

# Libraries and corners
export ASAP7_USE_VT   = LVT SLVT
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(LANE_LIB_SS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(LANE_LIB_FF)

export LAYER_PARASITICS_FILE = $(LAYOUT_DIR)/layer_rc.tcl

# Outline
# The outline is derived from the lane's view: the smallest 2.5:1 die that
# holds both lanes on the strap and track grids, a middle region whose rows
# take tap cells, the south channel and the north band, with the top's own
# cells at no more than 62% of the area that the lanes leave. The plan
# derives it.
# The middle region's rows are at least 35 um long, not only the 14 um that
# tap cells need: both lanes' head buses (1,110 wires) leave the lanes'
# inner edges there and run north to the node output stage, which takes 35
# um at 60% of the 64 vertical tracks a micron on M3, M5 and M7 less the
# supply stacks. At 14 um the trial route at placement ran them over the
# lanes. The core starts 43 sites in, so that the top's M9 straps
# stand on those of both lanes.
# The band is at least 15 um deep below the port register rows, for the
# crossing of slot 1's 326 triangle wires. With 15 um in all, the global
# route ended 15 tracks over at the middle of the crossing.
export TOP_CORE_MARGIN_X      = 2.322
export TOP_CORE_MARGIN_Y      = 2.16
export TOP_ASPECT             = 2.5
export TOP_UTILIZATION        = 62
export TOP_LANE_HALO          = 1.08
export TOP_MIDDLE_ROWS_MIN    = 35.0
export TOP_TAP_ROW_MIN        = 14.0
export TOP_CHANNEL_MIN        = 5.0
export TOP_BAND_DEPTH_MIN     = 15.0
export TOP_SITE_WIDTH         = 0.054
export TOP_ROW_HEIGHT         = 0.27
export TOP_STRAP_LAYER        = M9
export TOP_STRAP_NETS         = VSS VDD
export TOP_STRAP_OFFSET       = 1.35
export TOP_STRAP_PITCH        = 5.4
export TOP_NORTH_TRACK_PITCH  = 0.048
export TOP_NORTH_TRACK_OFFSET = 0.012
export TOP_SIDE_TRACK_PITCHES = 0.048 0.064
# Cells and memories of one lane at its own outline, from the lane of the
# derivative RTL (15,065 flops as SDFHx1 and ten memories)
export TOP_LANE_CONTENT_AREA  = 14918.1
export SCAN_FLOP_MASTER       = SDFHx1_ASAP7_75t_L
export PLAIN_FLOP_PATTERN     = DFFHQN*

export PRE_FLOORPLAN_TCL  = $(TOP_LAYOUT_DIR)/outline.tcl
export FOOTPRINT_TCL      = $(TOP_LAYOUT_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(LAYOUT_DIR)/scan_swap.tcl

# Pins
# The west pins take every third M4 and M6 track from the south edge up.
export TOP_PORT_REGISTER_DEPTH = 5.4
export TOP_PORT_WALK_DEPTH     = 8
export TOP_WEST_PIN_PITCH      = 0.144

# Lanes and keep-outs
export MACRO_PLACEMENT_TCL = $(TOP_LAYOUT_DIR)/macros.tcl
export MACRO_ROWS_HALO_X   = $(TOP_LANE_HALO)
export MACRO_ROWS_HALO_Y   = $(TOP_LANE_HALO)
export MACRO_PLACE_HALO    = $(TOP_LANE_HALO) $(TOP_LANE_HALO)

# Power grid
export PRE_PDN_TCL  = $(TOP_LAYOUT_DIR)/short_rows.tcl
export PDN_TCL      = $(TOP_LAYOUT_DIR)/pdn.tcl
export POST_PDN_TCL = $(TOP_LAYOUT_DIR)/lane_straps.tcl

# Routing layers
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# Placement
# Chain 14 carries the top's flops on clk and chain 15 those on
# s_axi_aclk, after the seven chains of each lane.
export TOP_SCAN_CHAINS               = clk 14 s_axi_aclk 15
export TOP_SCAN_STRIP                = 5.4
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(LAYOUT_DIR)/scan_release.tcl
export POST_GLOBAL_PLACE_TCL         = $(TOP_LAYOUT_DIR)/global_place_done.tcl
export POST_RESIZE_TCL               = $(TOP_LAYOUT_DIR)/resize_done.tcl
export READY_TREE_PORTS              = node_ready
export READY_TREE_BUFFER             = BUFx12f_ASAP7_75t_SL
export READY_TREE_INVERTER           = INVx8_ASAP7_75t_SL
export READY_TREE_FANOUT             = 16
export PLACE_DENSITY                 = 0.60
export GPL_TIMING_DRIVEN             = 1
export GPL_ROUTABILITY_DRIVEN        = 1

# Clock tree, routing and finishing
include $(TOP_LAYOUT_DIR)/clock_tree.mk
include $(LAYOUT_DIR)/global_route.mk
export PRE_GLOBAL_ROUTE_TCL = $(TOP_LAYOUT_DIR)/global_route_start.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_LAYOUT_DIR)/global_route_done.tcl
include $(TOP_LAYOUT_DIR)/detail_route.mk

# Runs
export NUM_CORES           = 6
export SKIP_REPORT_METRICS = 1
