# Global route settings

export PRE_GLOBAL_ROUTE_TCL  = $(LAYOUT_DIR)/global_route_start.tcl
export POST_GLOBAL_ROUTE_TCL = $(LAYOUT_DIR)/global_route_done.tcl
