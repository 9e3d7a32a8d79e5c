# After global placement of the top

source $::env(TOP_LAYOUT_DIR)/scan_stitch.tcl
source $::env(TOP_LAYOUT_DIR)/port_registers.tcl
