# Rows too short for tap cells

# Remove every row too short for a tap cell
# Rows beside a lane that are too short for a tap cell cannot hold cells,
# and the grid finds no strap for some of them. The tap and end cells in
# them go too.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set shortest [expr { round($::env(TOP_TAP_ROW_MIN) * $dbu) }]
set rows 0
set cells 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box dx] >= $shortest } {
    continue
  }
  foreach inst [$block getInsts] {
    if { ![string match TAPCELL* [[$inst getMaster] getName]] } {
      continue
    }
    set cell [$inst getBBox]
    if { [$cell xMin] >= [$box xMin] && [$cell xMax] <= [$box xMax]
         && [$cell yMin] >= [$box yMin] && [$cell yMax] <= [$box yMax] } {
      odb::dbInst_destroy $inst
      incr cells
    }
  }
  odb::dbRow_destroy $row
  incr rows
}
puts "Rows: $rows rows under $::env(TOP_TAP_ROW_MIN) um removed with $cells tap cells"
