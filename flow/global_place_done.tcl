# After global placement

source $::env(LAYOUT_DIR)/scan_stitch.tcl
source $::env(LAYOUT_DIR)/port_registers.tcl
source $::env(LAYOUT_DIR)/clock_gates.tcl
