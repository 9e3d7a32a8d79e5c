# Lane pin placement

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_x1 [expr { [$die xMax] / double($dbu) }]
set core_x0 [expr { [$core xMin] / double($dbu) }]
set core_y0 [expr { [$core yMin] / double($dbu) }]
set core_x1 [expr { [$core xMax] / double($dbu) }]
set core_y1 [expr { [$core yMax] / double($dbu) }]

# Ports of one bus or bit, lowest bit first
proc ports_named { name } {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set port [$bterm getName]
    if { $port eq $name } {
      lappend found [list -1 $port]
    } elseif { [string first "$name\[" $port] == 0 && [regexp {\[([0-9]+)\]$} $port -> bit] } {
      lappend found [list $bit $port]
    }
  }
  if { [llength $found] == 0 } {
    utl::error FLW 601 "Pins: no port named $name"
  }
  return [lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }]
}

proc ports_of { names } {
  set ports {}
  foreach name $names {
    lappend ports {*}[ports_named $name]
  }
  return $ports
}

# Track positions of a layer across its own direction
proc track_positions { layer_name } {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  if { [$layer getDirection] eq "VERTICAL" } {
    set positions [$grid getGridX]
  } else {
    set positions [$grid getGridY]
  }
  return [lmap position $positions { expr { $position / double($dbu) } }]
}

# Nearest free track to a position
# Tracks taken by earlier calls stay taken, so groups placed one after the
# other never share a track.
proc snap_to_track { layer position } {
  global track_list track_used
  if { ![info exists track_list($layer)] } {
    set track_list($layer) [track_positions $layer]
  }
  set best ""
  foreach track $track_list($layer) {
    if { [info exists track_used($layer,$track)] } {
      continue
    }
    if { $best eq "" || abs($track - $position) < abs($best - $position) } {
      set best $track
    }
  }
  set track_used($layer,$best) 1
  return $best
}

# Spread ports evenly over a stretch of one edge, cycling through the layers
proc place_edge { edge ports start end layers } {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set die_x1 [expr { [$die xMax] / double([$block getDbUnitsPerMicron]) }]
  set die_y1 [expr { [$die yMax] / double([$block getDbUnitsPerMicron]) }]
  set count [llength $ports]
  set pitch [expr { ($end - $start) / double($count) }]
  set index 0
  foreach port $ports {
    set layer [lindex $layers [expr { $index % [llength $layers] }]]
    set along [snap_to_track $layer [expr { $start + ($index + 0.5) * $pitch }]]
    switch $edge {
      north { set location [list $along $die_y1] }
      east { set location [list $die_x1 $along] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    incr index
  }
  return $pitch
}

# North edge, triangle slot order from the outer edge
# The mirrored copy in the east of the top reverses the order, which the
# top's north band undoes. M5 alone keeps both copies on the top's tracks.
set triangle_ports [ports_of {tri_valid tri_ready tri_room tri_last tri_tag tri_id tri_data}]
set triangle_end [expr { $core_x0 + $::env(LANE_TRIANGLE_PIN_SPAN) }]
set pitch [place_edge north $triangle_ports $core_x0 $triangle_end {M5}]
puts [format "Pins: %d triangle pins on the north edge over %.1f um, %.3f um apart, on M5" \
  [llength $triangle_ports] [expr { $triangle_end - $core_x0 }] $pitch]

# Clock at the middle of the inner edge
# The top's trunk reaches both copies' pins alike, and the lane's tree
# starts halfway up its inner side.
set middle [expr { ($core_y0 + $core_y1) / 2.0 }]
place_pin -pin_name clk -layer M4 -location [list $die_x1 [snap_to_track M4 $middle]] -force_to_die_boundary
puts [format "Pins: clk on the inner edge at %.2f um" $middle]

# Inner edge from the north down
# The armed bit and the claim come with a first triangle from the top's
# port registers in the north band, so they stand at the north end. The
# output queue head faces the node arbiter, which stands under the node pins
# of the top. The descriptor and event pins face the register block and the
# event collector south of it.
set inner_groups {
  claim {descriptor_armed claim_busy}
  head {head_valid head_take head_build_last head_count head_address head_data}
  control {reset axi_clear scan_en}
  descriptor {chunk_started descriptor_exponent descriptor_origin descriptor_node_base descriptor_prim_base}
  event {port_done port_done_count done_valid done_tag done_count error_valid error_tag
         error_kind stale_busy}
  scan {scan_in scan_out}
}
set inner_ports {}
dict for {group names} $inner_groups {
  lappend inner_ports {*}[ports_of $names]
}
set pitch [place_edge east [lreverse $inner_ports] $core_y0 $core_y1 {M4 M6}]
puts [format "Pins: %d on the inner edge, %.3f um apart, on M4 and M6" [llength $inner_ports] $pitch]

# Check the scan ports against the chain count
# The chains end at the lane's own scan_in and scan_out, which the RTL
# declares, so a netlist with another count would not match the plan.
set chains [llength [ports_named scan_in]]
if { $chains != $::env(LANE_SCAN_CHAINS) || [llength [ports_named scan_out]] != $chains } {
  utl::error FLW 603 "Pins: the netlist has $chains scan inputs, the lane plans $::env(LANE_SCAN_CHAINS) chains"
}
puts "Pins: $chains scan chains in the netlist"

# Every port must have a side
set unplaced {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set placed 0
  foreach bpin [$bterm getBPins] {
    if { [$bpin getPlacementStatus] ne "NONE" } {
      set placed 1
    }
  }
  if { !$placed } {
    lappend unplaced [$bterm getName]
  }
}
if { [llength $unplaced] > 0 } {
  utl::error FLW 602 "Pins: no edge for [llength $unplaced] ports, such as [lindex $unplaced 0]"
}
