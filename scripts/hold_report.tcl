# Hold buffer area of the routed design

source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr { [info exists ::env(HOLD_REPORT_STAGE)] ? $::env(HOLD_REPORT_STAGE) : "6_final" }]
set run [expr { [info exists ::env(LAYOUT_RUN)] && $::env(LAYOUT_RUN) ne "" ? $::env(LAYOUT_RUN) : "unnamed" }]
set limit [expr { [info exists ::env(HOLD_BUFFER_LIMIT)] ? $::env(HOLD_BUFFER_LIMIT) : 7.0 }]
load_design $stage.odb $stage.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cell area without memories, taps, fill and decap
# The hold repair names every buffer it adds hold<N>, so the name tells
# them apart from the setup repair's buffers and the clock tree.
set cells 0
set cell_area 0.0
set hold_cells 0
set hold_area 0.0
set hold_masters [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { [$master isBlock] || [$master isFiller] || [string match TAPCELL* $name]
       || [string match DECAP* $name] || [string match FILLER* $name] } {
    continue
  }
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  incr cells
  set cell_area [expr { $cell_area + $area }]
  if { [regexp {^hold[0-9]+$} [$inst getName]] } {
    incr hold_cells
    set hold_area [expr { $hold_area + $area }]
    dict incr hold_masters $name
  }
}
if { $cells == 0 } {
  utl::error FLW 521 "Hold report: no standard cells in $stage.odb"
}

# Report
set database $::env(RESULTS_DIR)/$stage.odb
set digest [string range [lindex [exec sha256sum $database] 0] 0 11]
set share [expr { 100.0 * $hold_area / $cell_area }]
set lines [list \
  "run $run, database $database, sha256 $digest" \
  [format "cells %d, area %.1f um2" $cells $cell_area] \
  [format "hold buffers %d, area %.1f um2, %.2f %% of the cell area" $hold_cells $hold_area $share] \
  [format "%s the B0 limit of %.1f %%" [expr { $share < $limit ? "under" : "over" }] $limit]]
foreach {master count} [lsort -stride 2 -index 1 -integer -decreasing [dict get $hold_masters]] {
  lappend lines [format "  %-28s %6d" $master $count]
}
set stream [open $::env(REPORTS_DIR)/${stage}_hold.txt w]
foreach line $lines {
  puts $line
  puts $stream $line
}
close $stream
