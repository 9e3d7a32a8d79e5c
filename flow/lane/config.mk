# Amla-BVH lane layout settings

export DESIGN_NAME     = amla_lane
export DESIGN_NICKNAME = amla_lane
export PLATFORM        = asap7

# Script folders
# LAYOUT_DIR is the A0 flow, whose scripts the lane runs unchanged where
# they serve, and LANE_LAYOUT_DIR holds the lane's own.
LANE_LAYOUT_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
LAYOUT_DIR := $(patsubst %/,%,$(dir $(LANE_LAYOUT_DIR)))
export LANE_LAYOUT_DIR LAYOUT_DIR

# Netlist and constraints
LANE_NETLIST ?= $(LAYOUT_DIR)/../build/lane/synth/amla_lane.v
LANE_SDC     ?= $(LAYOUT_DIR)/../constraints/amla_lane.sdc
export VERILOG_FILES = $(LANE_NETLIST)
export SDC_FILE      = $(LANE_SDC)

# Libraries and corners
export ASAP7_USE_VT = LVT SLVT
export CORNER       = WC
export CORNERS      = slow fast

MACRO_NAMES = fakeregfile_32x46 fakeregfile_64x64 fakeregfile_128x64 \
              fakeram_256x64 fakeram7_256x32
export ADDITIONAL_LEFS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# The SRAM views are typical only, so both corners read the same file.
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

export LAYER_PARASITICS_FILE = $(LAYOUT_DIR)/layer_rc.tcl

# Outline
# The core holds 11,351.6 um2 of cells, every flop counted as the scan flop,
# and 3,566.5 um2 in ten memories at 62%. Its width is an odd number of
# 2.7 um half-pitches of the M9 straps, so that straps at the A0 offset are
# symmetric about the centre line, and the side margins are an odd number
# of sites, so that the lane's width is a whole number of 0.024 um steps.
# The plan derives both. The height is the whole number of rows that brings
# the core nearest 62% from below.
export DIE_AREA            = 0 0 183.384 135.270
export CORE_AREA           = 1.242 1.080 182.142 134.190
export OUTLINE_UTILIZATION = 62
export OUTLINE_ASPECT      = 1.4
export OUTLINE_MARGIN      = 1.242
export SCAN_FLOP_MASTER    = SDFHx1_ASAP7_75t_L
export PLAIN_FLOP_PATTERN  = DFFHQN*

export PRE_FLOORPLAN_TCL   = $(LAYOUT_DIR)/outline.tcl
export FOOTPRINT_TCL       = $(LANE_LAYOUT_DIR)/pins.tcl
export POST_FLOORPLAN_TCL  = $(LAYOUT_DIR)/scan_swap.tcl

# Pins
# The triangle pins take the outer part of the north edge, as wide as the
# triangle slot above them in the top. Every other pin is on the inner edge.
export LANE_TRIANGLE_PIN_SPAN = 104.0
export LANE_SCAN_CHAINS       = 7

# Macros and keep-outs
# Every memory stands in one south row from the outer edge, each pair facing
# its channel. The builder's pair ends the row, which leaves the inner edge
# free for its pins and the output queue.
export MACRO_PLACEMENT_TCL = $(LANE_LAYOUT_DIR)/macros.tcl
export MACRO_SOUTH_ROW     = {box0 MY} channel {id0 R0} gap {box1 MY} channel {id1 R0} gap \
                            {sorter7 MY} channel {stack {sorter6 R0} {sorter5 R0}} gap \
                            {builder0 MY} channel {stack {builder1 R0} {queue R0}}
export MACRO_CHANNEL       = 14.0
export MACRO_PIN_STRIP     = 2.0
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08

# Power grid
# The A0 grid: its M9 straps are the lane's supply pins.
export PDN_TCL = $(LAYOUT_DIR)/pdn.tcl

# Routing layers
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# Placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(LAYOUT_DIR)/scan_release.tcl
export POST_GLOBAL_PLACE_TCL         = $(LANE_LAYOUT_DIR)/global_place_done.tcl
export PRE_GLOBAL_PLACE_TCL          = $(LAYOUT_DIR)/sorter_padding.tcl
export PRE_DETAIL_PLACE_TCL          = $(LAYOUT_DIR)/sorter_padding.tcl
export PLACE_DENSITY                 = 0.68
export LANE_ROUND_TRIP_OUTPUTS       = head_valid
export LANE_LAUNCH_FLOP_MASTER       = SDFHx4_ASAP7_75t_L
export GPL_TIMING_DRIVEN             = 1
export GPL_ROUTABILITY_DRIVEN        = 1

# Clock tree, routing and finishing
include $(LANE_LAYOUT_DIR)/clock_tree.mk
include $(LAYOUT_DIR)/global_route.mk
include $(LAYOUT_DIR)/detail_route.mk

# Runs
export NUM_CORES           = 8
export SKIP_REPORT_METRICS = 1
