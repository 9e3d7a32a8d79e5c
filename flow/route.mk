# Routing and finishing settings

# Global route
export PRE_GLOBAL_ROUTE_TCL  = $(LAYOUT_DIR)/global_route_start.tcl
export POST_GLOBAL_ROUTE_TCL = $(LAYOUT_DIR)/global_route_done.tcl

# Final view
# The memories have no layout of their own, so their cells stay empty in
# the GDS.
export GDS_ALLOW_EMPTY = fake.*
