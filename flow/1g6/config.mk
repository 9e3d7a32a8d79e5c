# Amla-BVH 1.60 GHz layout settings

# Script folders
# The speed grade takes every A0 setting and script of flow/, and
# G6_LAYOUT_DIR holds the settings and scripts that it changes.
G6_LAYOUT_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
export G6_LAYOUT_DIR

# Netlist and constraints
LAYOUT_NETLIST ?= $(G6_LAYOUT_DIR)/../../build/1g6/synth/amla_bvh.v
LAYOUT_SDC     ?= $(G6_LAYOUT_DIR)/../../constraints/amla_bvh_1g6.sdc

include $(G6_LAYOUT_DIR)/../config.mk

# Floorplan
# The outline, the pins and the macros are the released ones. The pin
# script still reserves the A0 band, whose depth places the west pins, and
# the speed grade's own script then narrows it to the port registers' rows
# west of triangle slot 1, whose pins are unread.
export FOOTPRINT_TCL        = $(G6_LAYOUT_DIR)/pins.tcl
export PORT_BAND_DEPTH      = 5.4
export PORT_BAND_OPEN_SLOT  = tri1

# Placement
# The sorter's registers keep no padding, because no later repair comes.
export PRE_GLOBAL_PLACE_TCL  =
export PRE_DETAIL_PLACE_TCL  =
export POST_GLOBAL_PLACE_TCL = $(G6_LAYOUT_DIR)/global_place_done.tcl
export PORT_BUFFER_MASTER    = BUFx2_ASAP7_75t_L

# Clock tree and global route
# Both hooks keep SLVT off the last gate before each memory input ahead of
# their repairs, and then run the A0 hooks.
export POST_CTS_TCL          = $(G6_LAYOUT_DIR)/clock_tree_done.tcl
export PRE_GLOBAL_ROUTE_TCL  = $(G6_LAYOUT_DIR)/global_route_start.tcl
export MEMORY_INPUT_LIBRARY  = L
