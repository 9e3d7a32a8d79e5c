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

# Size up the registers that launch the round trip
# head_valid leaves the lane and head_take comes back in the same cycle, so
# the lane keeps only about 150 ps for clock to output and wire. The repair
# does not size registers, and the strongest scan flop saves about 13 ps on
# the pop. Their chains are already stitched, so the chain list is
# unchanged.
set strong [[ord::get_db] findMaster $::env(LANE_LAUNCH_FLOP_MASTER)]
set launchers {}
foreach start [get_fanin -to [get_ports $::env(LANE_ROUND_TRIP_OUTPUTS)] -startpoints_only -only_cells] {
  set inst [[ord::get_db_block] findInst [get_full_name $start]]
  if { $inst ne "NULL" && [[$inst getMaster] getName] eq $::env(SCAN_FLOP_MASTER) && $inst ni $launchers } {
    lappend launchers $inst
  }
}
foreach inst $launchers {
  $inst swapMaster $strong
  puts "Round trips: [$inst getName] as [$strong getName]"
}
if { [llength $launchers] == 0 } {
  utl::error FLW 621 "Round trips: no register launches $::env(LANE_ROUND_TRIP_OUTPUTS)"
}
