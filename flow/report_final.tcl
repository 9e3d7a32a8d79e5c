# Routed design report

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]

# Time the extracted wires
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
set report_stage 6_final
source $::env(LAYOUT_DIR)/report_timing.tcl

# Count what the router left
detailed_route -check_only -output_drc $::env(REPORTS_DIR)/6_final_drc.rpt
