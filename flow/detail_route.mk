# Detailed route and final view settings

# Vias kept off the memory pins
export PRE_DETAIL_ROUTE_TCL   = $(LAYOUT_DIR)/detail_route_start.tcl
export MEMORY_PIN_VIA_LAYERS  = V3 V4
export MEMORY_PIN_VIA_KEEPOUT = 0.06

# The memories have no layout of their own, so their cells stay empty in
# the GDS.
export GDS_ALLOW_EMPTY = fake.*
