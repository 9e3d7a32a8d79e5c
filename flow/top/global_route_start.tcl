# Top before global routing

source $::env(LAYOUT_DIR)/global_route_start.tcl

# Keep the strips beside the lanes to M7 for vertical wires
# The strips between the die's side edges and the lanes hold no rows, so a
# net that runs along one cannot be buffered on its way. On top-15 the wire
# of s_axi_rdata[1] ran 133 um down the west strip on M5 from a BUFx16f and
# reached 114.5 ps of transition against 100. M7 has about two thirds of
# M5's resistance a micron, so M3 and M5 are blocked over the strips, over
# the lanes' height with their halos, and the horizontal layers stay open
# for the west pins. The blockages guide the global route alone: the step's
# end removes them (global_route_done.tcl), and the detailed route follows
# the guides.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]
set halo [expr { round($::env(TOP_LANE_HALO) * [$block getDbUnitsPerMicron]) }]
set boxes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend boxes [$inst getBBox]
  }
}
set west [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
set east [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]
set low [expr { [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]] - $halo }]
set high [expr { [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]] + $halo }]
set ::strip_blockages {}
foreach name {M3 M5} {
  set layer [$tech findLayer $name]
  lappend ::strip_blockages [odb::dbObstruction_create $block $layer [$core xMin] $low $west $high]
  lappend ::strip_blockages [odb::dbObstruction_create $block $layer $east $low [$core xMax] $high]
}
puts "Strips: M3 and M5 blocked west of [expr { $west / 1000.0 }] um and east of [expr { $east / 1000.0 }] um"
