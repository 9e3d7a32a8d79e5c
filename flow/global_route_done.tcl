# After global routing

# Report timing on the global routes
set report_stage 5_1_grt
source $::env(LAYOUT_DIR)/report_timing.tcl
