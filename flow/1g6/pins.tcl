# Pin placement and the port band

# Place the released pins
# The A0 script places every pin and reserves its band under the north
# pins, whose depth also bounds the west pins, so it runs unchanged.
source $::env(LAYOUT_DIR)/pins.tcl

# Find where the open slot's pins begin
set open_slot_x ""
set band_east ""
foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  if { [$box yMin] <= [$core yMax] } {
    continue
  }
  if { [string match $::env(PORT_BAND_OPEN_SLOT)_* [$bterm getName]] } {
    if { $open_slot_x eq "" || [$box xMin] < $open_slot_x } {
      set open_slot_x [$box xMin]
    }
  } elseif { $band_east eq "" || [$box xMax] > $band_east } {
    set band_east [$box xMax]
  }
}
if { $open_slot_x eq "" || $band_east eq "" || $band_east > $open_slot_x } {
  utl::error FLW 701 "Pins: no open slot named $::env(PORT_BAND_OPEN_SLOT) east of the other north pins"
}
set band_east [expr { ($band_east + $open_slot_x) / 2 }]

# Narrow the band to the port registers' rows west of the open slot
# The pins above the open slot are unread, so the band over it opens to the
# lane's logic. The rest keeps whole rows for the port registers and the
# repair on their nets.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set band_rows [expr { round($::env(PORT_BAND_DEPTH) * $dbu / $row_height) }]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if { [$blockage isSoft] && [$box yMax] == [$core yMax] && [$box dx] == [$core dx] } {
    odb::dbBlockage_destroy $blockage
  }
}
set band [odb::dbBlockage_create $block [$core xMin] [expr { [$core yMax] - $band_rows * $row_height }] \
  $band_east [$core yMax]]
$band setSoft
puts [format "Pins: port band %.2f um deep and %.2f um wide, open over %s from %.2f um" \
  [expr { $band_rows * $row_height / double($dbu) }] [expr { ($band_east - [$core xMin]) / double($dbu) }] \
  $::env(PORT_BAND_OPEN_SLOT) [expr { $open_slot_x / double($dbu) }]]
