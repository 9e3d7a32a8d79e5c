# After global placement of the lane

# Stitch one chain for each pair of scan ports
set chains 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if { [regexp {^scan_in\[[0-9]+\]$} [$bterm getName]] } {
    incr chains
  }
}
set ::env(SCAN_CHAINS) $chains
source $::env(LAYOUT_DIR)/scan_stitch.tcl

source $::env(LAYOUT_DIR)/clock_gates.tcl
