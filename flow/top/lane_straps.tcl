# Top straps over the lanes

# Lay a strap of the top on each of the lanes' M9 supply pins
# The grid stops its straps at the lanes' edges. The lanes' pins stand on
# the top's straps, so a strap of the same width on each pin, over the
# core's whole height, joins the pieces above and below the lane and feeds
# the lane along its full height.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]
set layer [$tech findLayer $::env(TOP_STRAP_LAYER)]
set count 0
foreach net_name $::env(TOP_STRAP_NETS) {
  set net [$block findNet $net_name]
  set wire [odb::dbSWire_create $net ROUTED]
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    set mirrored [expr { [$inst getOrient] eq "MY" }]
    foreach mterm [[$inst getMaster] getMTerms] {
      if { [$mterm getName] ne $net_name } {
        continue
      }
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if { [$box getTechLayer] ne $layer } {
            continue
          }
          if { $mirrored } {
            set x0 [expr { $x + $width - [$box xMax] }]
            set x1 [expr { $x + $width - [$box xMin] }]
          } else {
            set x0 [expr { $x + [$box xMin] }]
            set x1 [expr { $x + [$box xMax] }]
          }
          odb::dbSBox_create $wire $layer $x0 [$core yMin] $x1 [$core yMax] STRIPE
          incr count
        }
      }
    }
  }
}
puts "Straps: $count straps of the top laid on the lanes' supply pins"

# Check that each supply now reaches both lanes
foreach net_name $::env(TOP_STRAP_NETS) {
  check_power_grid -net $net_name
}
