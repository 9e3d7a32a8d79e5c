# After the clock tree

# Keep SLVT off the memory inputs ahead of the repair
set ::env(MEMORY_INPUT_MODE) fix
source $::env(G6_LAYOUT_DIR)/memory_inputs.tcl

source $::env(LAYOUT_DIR)/clock_tree_done.tcl
