# Before detailed routing

# Keep vias off the memory pins
# Where a vertical M5 track crosses a memory's column of M4 pins, the router
# drops its via into the pin, and the via's M4 cover then breaks spacing to
# the memory's own supply stripes, which end 48 nm inside the edge. A strip
# of via blockage just inside each pin edge makes it leave every pin on M4
# first, as it does at memories whose pins lie between the tracks.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set depth [expr { round($::env(MEMORY_PIN_VIA_KEEPOUT) * $dbu) }]
set count 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set west 0
  set east 0
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] ne "SIGNAL" } {
      continue
    }
    set pin [$iterm getBBox]
    if { [$pin xMin] - [$box xMin] < [$box xMax] - [$pin xMax] } {
      incr west
    } else {
      incr east
    }
  }
  if { $west > $east } {
    set x0 [$box xMin]
    set x1 [expr { [$box xMin] + $depth }]
  } else {
    set x0 [expr { [$box xMax] - $depth }]
    set x1 [$box xMax]
  }
  foreach layer $::env(MEMORY_PIN_VIA_LAYERS) {
    odb::dbObstruction_create $block [$tech findLayer $layer] $x0 [$box yMin] $x1 [$box yMax]
  }
  incr count
}
puts "Memory pins: vias kept $::env(MEMORY_PIN_VIA_KEEPOUT) um off the pin edge of $count memories"
