# Before global routing

# Keep SLVT off the memory inputs ahead of the repair
# The repair after the tree may have put a buffer of its own ahead of a
# held gate, so the last gates are found again.
set ::env(MEMORY_INPUT_MODE) fix
source $::env(G6_LAYOUT_DIR)/memory_inputs.tcl

source $::env(LAYOUT_DIR)/global_route_start.tcl
