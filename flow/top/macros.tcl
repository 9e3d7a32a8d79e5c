# Lane placement and keep-outs

source $::env(TOP_LAYOUT_DIR)/geometry.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_x0 [expr { round([$core xMin] * 1000.0 / $dbu) }]
set core_y0 [expr { round([$core yMin] * 1000.0 / $dbu) }]
set core_x1 [expr { round([$core xMax] * 1000.0 / $dbu) }]
set core_y1 [expr { round([$core yMax] * 1000.0 / $dbu) }]
set die_x1 [expr { round([$die xMax] * 1000.0 / $dbu) }]
set lane [lane_master]
set width [master_nm $lane width]
set height [master_nm $lane height]

# Find both places again from the outline
# The east lane stands where the die's west margin is mirrored, and both
# places must meet the strap and track rules.
lassign [lane_instances] west east
set west_x [west_lane_x $core_x0 $width]
set east_x [expr { $die_x1 - $west_x - $width }]
set y [lane_y $core_y0]
if { ![lane_fits $east_x $width MY $core_x0] } {
  utl::error FLW 721 "Macros: the east lane at [um $east_x] um is off the strap or track grid"
}

# Place lane 0 in the west and lane 1 in the east, mirrored
place_macro -macro_name [$west getName] -location [list [um $west_x] [um $y]] -orientation R0
place_macro -macro_name [$east getName] -location [list [um $east_x] [um $y]] -orientation MY
foreach inst [list $west $east] {
  lassign [$inst getLocation] x_dbu y_dbu
  set placed_x [expr { round($x_dbu * 1000.0 / $dbu) }]
  set placed_y [expr { round($y_dbu * 1000.0 / $dbu) }]
  if { $placed_x != ($inst eq $west ? $west_x : $east_x) || $placed_y != $y } {
    utl::error FLW 722 "Macros: [$inst getName] went to [um $placed_x] [um $placed_y] um"
  }
  $inst setPlacementStatus FIRM
  puts [format "Macros: %-20s %s at %.3f %.3f um" [$inst getName] [$inst getOrient] [um $placed_x] [um $placed_y]]
}

# Check both copies' straps and north pins against the top's grids
foreach {inst x orientation} [list $west $west_x R0 $east $east_x MY] {
  foreach net $::env(TOP_STRAP_NETS) {
    set centres [placed_centres [lane_strap_centres $lane $net] $x $width $orientation]
    if { ![on_top_straps $centres $core_x0 $net] } {
      utl::error FLW 723 "Macros: [$inst getName] has a $net strap off the top's straps"
    }
    puts [format "Macros: %s %d %s straps from %.3f to %.3f um, on the top's straps" [$inst getName] \
      [llength $centres] $net [um [lindex $centres 0]] [um [lindex $centres end]]]
  }
}

# Keep cells out of the strips beside the lanes
# Rows there are too short for tap cells.
set halo [setting_nm TOP_LANE_HALO]
set lane_y0 [expr { $y - $halo }]
set lane_y1 [expr { $y + $height + $halo }]
set strips [list [list $core_x0 [expr { $west_x - $halo }]] [list [expr { $east_x + $width + $halo }] $core_x1]]
foreach strip $strips {
  lassign $strip x0 x1
  if { $x1 > $x0 } {
    create_blockage -region [list [um $x0] [um $lane_y0] [um $x1] [um $lane_y1]]
    puts [format "Macros: no cells from %.3f to %.3f um beside a lane" [um $x0] [um $x1]]
  }
}
