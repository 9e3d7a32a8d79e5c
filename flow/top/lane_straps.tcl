# Top straps over the lanes

# Lay a strap of the top on each of the lanes' M9 supply pins
# The grid stops its straps at the lanes' edges. The lanes' pins stand on
# the top's straps, so a strap of the same width on each pin, over the
# core's whole height, joins the pieces above and below the lane and feeds
# the lane along its full height. Each strap is a supply pin of the top as
# well, as the grid's own straps are, since the chip's M9 straps run on it
# over the lanes: fed only from the pieces above and below, a lane's
# 123 mW dropped 8.8% along 66 um of M9 to its centre.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]
set layer [$tech findLayer $::env(TOP_STRAP_LAYER)]
set count 0
foreach net_name $::env(TOP_STRAP_NETS) {
  set net [$block findNet $net_name]
  set wire [odb::dbSWire_create $net ROUTED]
  set term [$block findBTerm $net_name]
  if { $term eq "NULL" } {
    utl::error FLW 743 "Top straps: no supply pin $net_name"
  }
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
          set pin [odb::dbBPin_create $term]
          odb::dbBox_create $pin $layer $x0 [$core yMin] $x1 [$core yMax]
          $pin setPlacementStatus FIRM
          incr count
        }
      }
    }
  }
}
puts "Straps: $count straps of the top laid on the lanes' supply pins, each a supply pin of the top"

# Check that each supply now reaches both lanes
foreach net_name $::env(TOP_STRAP_NETS) {
  check_power_grid -net $net_name
}
