# Top after global routing

# Take the strips' blockages off again
foreach blockage $::strip_blockages {
  odb::dbObstruction_destroy $blockage
}
puts "Strips: [llength $::strip_blockages] blockages removed"

source $::env(LAYOUT_DIR)/global_route_done.tcl
