# Top pin placement

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set die_x0 [expr { [$die xMin] / double($dbu) }]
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
    utl::error FLW 711 "Pins: no port named $name"
  }
  return [lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }]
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
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set count [llength $ports]
  set pitch [expr { ($end - $start) / double($count) }]
  set index 0
  foreach port $ports {
    set layer [lindex $layers [expr { $index % [llength $layers] }]]
    set along [snap_to_track $layer [expr { $start + ($index + 0.5) * $pitch }]]
    switch $edge {
      north { set location [list $along [expr { [$die yMax] / double($dbu) }]] }
      south { set location [list $along [expr { [$die yMin] / double($dbu) }]] }
      west { set location [list [expr { [$die xMin] / double($dbu) }] $along] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    incr index
  }
  return $pitch
}

# North edge in the L2 port stack's order
set north_ports {}
foreach slot {tri0 node tri1} {
  if { $slot eq "node" } {
    set fields {valid ready addr data}
  } else {
    set fields {valid ready last tag id data}
  }
  foreach field $fields {
    lappend north_ports {*}[ports_named ${slot}_${field}]
  }
}

# Alternate M5 and M7 where M5 alone would leave under four tracks a pin
set m5_pitch [expr { [[$tech findLayer M5] getPitch] / double($dbu) }]
set north_pitch [expr { ($die_x1 - $die_x0) / [llength $north_ports] }]
if { $north_pitch < 4 * $m5_pitch } {
  set north_layers {M5 M7}
} else {
  set north_layers {M5}
}
place_edge north $north_ports $die_x0 $die_x1 $north_layers
puts [format "Pins: %d on the north edge, %.3f um apart, on %s" \
  [llength $north_ports] $north_pitch [join $north_layers " and "]]

# Keep the global placer off the top rows of the band
# The port registers are moved in under their pins after placement, and
# the rows below them stay open for the node output stage's skid entries
# and for the triangle wires of the east slot, which cross over them.
set strip $::env(TOP_PORT_REGISTER_DEPTH)
create_blockage -region [list $core_x0 [expr { $core_y1 - $strip }] $core_x1 $core_y1] -soft
puts [format "Pins: port register rows %.2f um deep under the north pins" $strip]

# West edge at the south end, from the top down
# The AXI4-Lite group comes first, then the interrupt and scan. The
# wires run east to the middle region in the channel under the west lane.
set west_ports {}
foreach name {
  s_axi_awaddr s_axi_awvalid s_axi_awready
  s_axi_wdata s_axi_wstrb s_axi_wvalid s_axi_wready
  s_axi_bresp s_axi_bvalid s_axi_bready
  s_axi_aclk s_axi_aresetn
  s_axi_araddr s_axi_arvalid s_axi_arready
  s_axi_rdata s_axi_rresp s_axi_rvalid s_axi_rready
  irq scan_en scan_in scan_out
} {
  lappend west_ports {*}[ports_named $name]
}
set west_pitch $::env(TOP_WEST_PIN_PITCH)
set west_top [expr { $core_y0 + [llength $west_ports] * $west_pitch }]
place_edge west [lreverse $west_ports] $core_y0 $west_top {M4 M6}
puts [format "Pins: %d on the west edge from %.2f to %.2f um, %.3f um apart, on M4 and M6" \
  [llength $west_ports] $core_y0 $west_top $west_pitch]

# South edge, core clock and reset in the middle
set middle [expr { ($die_x0 + $die_x1) / 2.0 }]
place_edge south {rst_n clk} [expr { $middle - 1.0 }] [expr { $middle + 1.0 }] {M5}
puts [format "Pins: clk and rst_n at %.2f um on the south edge" $middle]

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
  utl::error FLW 712 "Pins: no edge for [llength $unplaced] ports, such as [lindex $unplaced 0]"
}
