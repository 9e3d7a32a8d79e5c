# Amla-BVH layout settings

export DESIGN_NAME     = amla_bvh
export DESIGN_NICKNAME = amla_bvh
export PLATFORM        = asap7

LAYOUT_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
export LAYOUT_DIR

# Netlist and constraints
# The netlist comes from synthesis and is copied into the results folder as
# 1_2_yosys.v before the first stage, so the flow never synthesizes itself.
LAYOUT_NETLIST ?= $(LAYOUT_DIR)/../build/synth/amla_bvh.v
LAYOUT_SDC     ?= $(LAYOUT_DIR)/../constraints/amla_bvh.sdc
export VERILOG_FILES = $(LAYOUT_NETLIST)
export SDC_FILE      = $(LAYOUT_SDC)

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

# M8 and M9 carry only the grid but need a resistance for grid analysis.
export LAYER_PARASITICS_FILE = $(LAYOUT_DIR)/layer_rc.tcl

# Floorplan
# The outline is frozen with the RTL. It is the one that 62% utilization of
# the scan netlist gave: 12,031.7 um2 of cells with every flop counted as the
# scan flop, and 3,285.6 um2 in nine memories. The outline script still
# reports the utilization that the netlist now gives.
export DIE_AREA            = 0 0 256.392 102.330
export CORE_AREA           = 2.16 2.16 254.232 100.170
export OUTLINE_UTILIZATION = 62
export OUTLINE_ASPECT      = 2.5
export OUTLINE_MARGIN      = 2.16
export SCAN_FLOP_MASTER    = SDFHx1_ASAP7_75t_L
export PLAIN_FLOP_PATTERN  = DFFHQN*

export PRE_FLOORPLAN_TCL   = $(LAYOUT_DIR)/outline.tcl
export FOOTPRINT_TCL       = $(LAYOUT_DIR)/pins.tcl
export POST_FLOORPLAN_TCL  = $(LAYOUT_DIR)/scan_swap.tcl

# Pins
# The band under the north pins is 40 rows deep, as the plan derives it.
export NORTH_PIN_BAND_DEPTH = 10.8

# Macros and keep-outs
# Channels are 14 um wide, because narrower rows beside a memory get no
# taps. A strip of each channel in front of the pins is kept for the hold
# buffers. Halos of 1.08 um (four rows) keep rows off the other edges.
export MACRO_PLACEMENT_TCL = $(LAYOUT_DIR)/macros.tcl
# Every memory stands in the south row, so that no memory stands on another
# one's channel. The sorter's memories follow the record buffers, and the
# builder's two memories stand on each other against the east edge with
# their pins facing the builder's logic. Where they stood in the middle of
# the row, the nets between the memory channels and the builder crossed the
# memories on M6 alone, and the global route ended over its reserve.
export MACRO_SOUTH_ROW     = {box0 MY} channel {id0 R0} gap {box1 MY} channel {id1 R0} gap \
                            {sorter7 MY} channel {stack {sorter6 R0} {sorter5 R0}} \
                            far {stack {builder0 R0} {builder1 R0}}
export MACRO_CHANNEL       = 14.0
export MACRO_PIN_STRIP     = 2.0
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08

# Power grid
export PDN_TCL = $(LAYOUT_DIR)/pdn.tcl

# Routing layers
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# Placement
export SCAN_CHAINS                   = 16
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(LAYOUT_DIR)/scan_release.tcl
export POST_GLOBAL_PLACE_TCL         = $(LAYOUT_DIR)/global_place_done.tcl
export PRE_GLOBAL_PLACE_TCL          = $(LAYOUT_DIR)/sorter_padding.tcl
export PRE_DETAIL_PLACE_TCL          = $(LAYOUT_DIR)/sorter_padding.tcl
export POST_RESIZE_TCL               = $(LAYOUT_DIR)/ready_tree.tcl
export READY_TREE_PORTS               = node_ready
export READY_TREE_BUFFER              = BUFx12f_ASAP7_75t_SL
export READY_TREE_INVERTER            = INVx8_ASAP7_75t_SL
export READY_TREE_FANOUT              = 16
export PLACE_DENSITY                 = 0.68
export GPL_TIMING_DRIVEN             = 1
export GPL_ROUTABILITY_DRIVEN        = 1

# Clock tree, routing and finishing
# Their settings stand in files of their own, so that a change there redoes
# only that stage and those after it.
include $(LAYOUT_DIR)/clock_tree.mk
include $(LAYOUT_DIR)/global_route.mk
include $(LAYOUT_DIR)/detail_route.mk

# Runs
export NUM_CORES           = 8
export SKIP_REPORT_METRICS = 1
