# Lane scan ports

# Add the scan ports where the netlist has none yet
# The lane's chains end at scan_in[N-1:0] and scan_out[N-1:0]. Until the RTL
# declares them, the layout adds LANE_SCAN_CHAINS of each here, so that the
# chains are stitched and placed as they will be.
set block [ord::get_db_block]
set existing 0
foreach bterm [$block getBTerms] {
  if { [regexp {^scan_in\[[0-9]+\]$} [$bterm getName]] } {
    incr existing
  }
}

if { $existing > 0 } {
  puts "Scan ports: $existing chains in the netlist"
} else {
  set chains $::env(LANE_SCAN_CHAINS)
  for { set index 0 } { $index < $chains } { incr index } {
    foreach {name direction} [list scan_in\[$index\] INPUT scan_out\[$index\] OUTPUT] {
      set net [odb::dbNet_create $block $name]
      set bterm [odb::dbBTerm_create $net $name]
      $bterm setIoType $direction
      $bterm setSigType SIGNAL
    }
  }
  puts "Scan ports: $chains chains added, since the netlist has no scan ports"

  # Read the constraints again, so that the new ports get their budgets
  source $::env(LAYOUT_CONSTRAINTS)
}
