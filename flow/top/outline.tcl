# Top outline from the lanes and the top's own cells

source $::env(TOP_LAYOUT_DIR)/geometry.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_master [[ord::get_db] findMaster $::env(SCAN_FLOP_MASTER)]

# Sum the top's own cells, every plain flop at the scan flop's size
set cell_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    continue
  }
  if { [string match $::env(PLAIN_FLOP_PATTERN) [$master getName]] } {
    set master $scan_master
    incr flop_count
  }
  set cell_area [expr { $cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
}
lane_instances
set lane [lane_master]
set width [master_nm $lane width]
set height [master_nm $lane height]

# Place both lanes on the grids, with the narrowest middle region
# The middle region's rows must be long enough for tap cells, and the
# region grows by whole steps of the grids until the top's cells fit at
# the target utilization of their own area.
set margin_x [setting_nm TOP_CORE_MARGIN_X]
set margin_y [setting_nm TOP_CORE_MARGIN_Y]
set row [setting_nm TOP_ROW_HEIGHT]
set utilization [expr { $::env(TOP_UTILIZATION) / 100.0 }]
set core_x0 $margin_x
set core_y0 $margin_y
set west_x [west_lane_x $core_x0 $width]
set y [lane_y $core_y0]
set middle_min [expr { [setting_nm TOP_MIDDLE_ROWS_MIN] + 2 * [setting_nm TOP_LANE_HALO] }]
set frozen [expr { [env_var_exists_and_non_empty DIE_AREA] && [env_var_exists_and_non_empty CORE_AREA] }]
while { 1 } {
  set east_x [east_lane_x $west_x $width $core_x0 $middle_min]
  set middle [expr { $east_x - $west_x - $width }]

  # Mirror the west margin on the east, so that the middle region, the
  # clock pin and the node port share the die's centre line
  set die_x1 [expr { $east_x + $width + $west_x }]
  set core_x1 [expr { $die_x1 - $margin_x }]

  # Take the height from the aspect and give the band what is left
  # The crossing wires of slot 1 need the band's depth below the rows of
  # the port registers, which take the top of the band.
  set die_y1 [expr { round($die_x1 / $::env(TOP_ASPECT)) }]
  set core_y1 [expr { $core_y0 + ($die_y1 - $margin_y - $core_y0) / $row * $row }]
  set band [expr { $core_y1 - $y - $height }]
  set free [top_free_area $die_x1 $core_x0 $core_y0 $core_x1 $core_y1 $west_x $east_x $y $width $height]
  if { $band >= [setting_nm TOP_BAND_DEPTH_MIN] + [setting_nm TOP_PORT_REGISTER_DEPTH]
       && $cell_area <= $utilization * $free } {
    break
  }
  set middle_min [expr { $middle + [setting_nm TOP_SITE_WIDTH] }]
}

if { !$frozen } {
  set ::env(DIE_AREA) [format "0 0 %.3f %.3f" [um $die_x1] [um $die_y1]]
  set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" [um $core_x0] [um $core_y0] [um $core_x1] [um $core_y1]]
}

# Report the outline
lassign $::env(DIE_AREA) die_x0 die_y0 die_w die_h
lassign $::env(CORE_AREA) cx0 cy0 cx1 cy1
set core_area [expr { ($cx1 - $cx0) * ($cy1 - $cy0) }]
set lane_area [expr { [um $width] * [um $height] }]
set flat_area [expr { $cell_area + 2 * $::env(TOP_LANE_CONTENT_AREA) }]
set report [list \
  [format "outline %s" [expr { $frozen ? "frozen" : "derived from the lanes and the top's cells" }]] \
  [format "lane: %.3f x %.3f um, %.1f um2" [um $width] [um $height] $lane_area] \
  [format "lanes: west at %.3f R0, east at %.3f MY, both at y %.3f" [um $west_x] [um $east_x] [um $y]] \
  [format "middle region: %.3f um between the lanes" [um $middle]] \
  [format "south channel: %.3f um, north band: %.3f um" [um [expr { $y - $core_y0 }]] [um $band]] \
  [format "flops counted as %s: %d" $::env(SCAN_FLOP_MASTER) $flop_count] \
  [format "top cell area: %.1f um2" $cell_area] \
  [format "die: %.3f x %.3f um, %.1f um2" $die_w $die_h [expr { $die_w * $die_h }]] \
  [format "core: %.3f x %.3f um, %.1f um2" [expr { $cx1 - $cx0 }] [expr { $cy1 - $cy0 }] $core_area] \
  [format "aspect: die %.3f" [expr { $die_w / $die_h }]] \
  [format "top's own area: %.1f um2" $free] \
  [format "utilization, top's own: %.2f %%" [expr { 100.0 * $cell_area / $free }]] \
  [format "utilization, flat: %.2f %% (lanes at %.1f um2 each)" [expr { 100.0 * $flat_area / $core_area }] \
    $::env(TOP_LANE_CONTENT_AREA)]]
file mkdir $::env(REPORTS_DIR)
set stream [open $::env(REPORTS_DIR)/2_outline.txt w]
foreach line $report {
  puts "Outline: $line"
  puts $stream $line
}
close $stream
