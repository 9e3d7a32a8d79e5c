# Top floorplan geometry

# Lengths are kept in whole nanometres, so that the grid rules below are
# exact integer tests.
proc nm { um } {
  return [expr { round($um * 1000.0) }]
}

proc um { nm } {
  return [expr { $nm / 1000.0 }]
}

proc setting_nm { name } {
  return [nm $::env($name)]
}

# The lane master and its copies
proc lane_instances { } {
  set lanes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq $::env(TOP_LANE_MASTER) } {
      lappend lanes $inst
    }
  }
  if { [llength $lanes] != 2 } {
    utl::error FLW 701 "Top: [llength $lanes] instances of $::env(TOP_LANE_MASTER), two expected"
  }
  return [lsort -command compare_names $lanes]
}

proc compare_names { a b } {
  return [string compare [$a getName] [$b getName]]
}

proc lane_master { } {
  set master [[ord::get_db] findMaster $::env(TOP_LANE_MASTER)]
  if { $master eq "NULL" } {
    utl::error FLW 702 "Top: no view of $::env(TOP_LANE_MASTER)"
  }
  return $master
}

proc master_nm { master dimension } {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  if { $dimension eq "width" } {
    return [expr { round([$master getWidth] * 1000.0 / $dbu) }]
  }
  return [expr { round([$master getHeight] * 1000.0 / $dbu) }]
}

# Centres of the lane's M9 supply pins of one net, west to east, in the lane's own frame
proc lane_strap_centres { master net } {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set centres {}
  foreach mterm [$master getMTerms] {
    if { [$mterm getName] ne $net } {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if { [[$box getTechLayer] getName] eq $::env(TOP_STRAP_LAYER) } {
          lappend centres [expr { round(([$box xMin] + [$box xMax]) * 500.0 / $dbu) }]
        }
      }
    }
  }
  if { [llength $centres] == 0 } {
    utl::error FLW 703 "Top: the lane has no $net pin on $::env(TOP_STRAP_LAYER)"
  }
  return [lsort -integer -unique $centres]
}

# Centres of the top's straps of one net, in nanometres from the die edge
# The grid puts the first strap of the first net at the offset from the
# core edge, and the nets alternate every half pitch.
proc top_strap_first { core_x0 net } {
  set first [expr { $core_x0 + [setting_nm TOP_STRAP_OFFSET] }]
  if { $net ne [lindex $::env(TOP_STRAP_NETS) 0] } {
    incr first [expr { [setting_nm TOP_STRAP_PITCH] / 2 }]
  }
  return $first
}

proc on_top_straps { centres core_x0 net } {
  set pitch [setting_nm TOP_STRAP_PITCH]
  set first [top_strap_first $core_x0 $net]
  foreach centre $centres {
    if { (($centre - $first) % $pitch + $pitch) % $pitch != 0 } {
      return 0
    }
  }
  return 1
}

# Lane straps in the die for a lane placed at x in R0 or MY
proc placed_centres { centres x width orientation } {
  if { $orientation eq "MY" } {
    return [lsort -integer [lmap centre $centres { expr { $x + $width - $centre } }]]
  }
  return [lmap centre $centres { expr { $x + $centre } }]
}

# The grid rules that both copies must meet
# Every strap of either net lies on a top strap of its own net, and every
# north pin of the copy lies on a top track of its layer. The lane's tracks
# start at its own edge with the top's offsets, so a copy in R0 needs x on
# the track pitch and a copy in MY needs x plus its width there.
proc lane_fits { x width orientation core_x0 } {
  set master [lane_master]
  foreach net $::env(TOP_STRAP_NETS) {
    set centres [placed_centres [lane_strap_centres $master $net] $x $width $orientation]
    if { ![on_top_straps $centres $core_x0 $net] } {
      return 0
    }
  }
  set track [setting_nm TOP_NORTH_TRACK_PITCH]
  set edge [expr { $orientation eq "MY" ? $x + $width : $x }]
  if { $orientation eq "MY" } {
    set offset [expr { 2 * [setting_nm TOP_NORTH_TRACK_OFFSET] }]
  } else {
    set offset 0
  }
  return [expr { (($edge - $offset) % $track + $track) % $track == 0 }]
}

# West lane: the first place at or east of the core edge that meets the rules
proc west_lane_x { core_x0 width } {
  set site [setting_nm TOP_SITE_WIDTH]
  for { set x $core_x0 } { $x < $core_x0 + 20 * [setting_nm TOP_STRAP_PITCH] } { incr x $site } {
    if { [lane_fits $x $width R0 $core_x0] } {
      return $x
    }
  }
  utl::error FLW 704 "Top: no place for the west lane on the strap and track grids"
}

# East lane: the narrowest middle region of at least the given width
proc east_lane_x { west_x width core_x0 middle_min } {
  set site [setting_nm TOP_SITE_WIDTH]
  set start [expr { $west_x + $width + $middle_min }]
  set start [expr { $start + (($core_x0 - $start) % $site + $site) % $site }]
  for { set x $start } { $x < $start + 20 * [setting_nm TOP_STRAP_PITCH] } { incr x $site } {
    if { [lane_fits $x $width MY $core_x0] } {
      return $x
    }
  }
  utl::error FLW 705 "Top: no place for the east lane on the strap and track grids"
}

# Lane height: the first row at or above the south channel whose edge is on
# the tracks of both horizontal pin layers
proc lane_y { core_y0 } {
  set row [setting_nm TOP_ROW_HEIGHT]
  set grid 1
  foreach pitch $::env(TOP_SIDE_TRACK_PITCHES) {
    set pitch [nm $pitch]
    set grid [expr { $grid * $pitch / [gcd $grid $pitch] }]
  }
  set y [expr { $core_y0 + [setting_nm TOP_CHANNEL_MIN] + [setting_nm TOP_LANE_HALO] }]
  set y [expr { $y + (($core_y0 - $y) % $row + $row) % $row }]
  while { $y % $grid != 0 } {
    incr y $row
  }
  return $y
}

proc gcd { a b } {
  while { $b != 0 } {
    lassign [list $b [expr { $a % $b }]] a b
  }
  return $a
}

# Area that the top's own cells may use, in um2
# The core less each lane with its halo and the strips beside the lanes,
# which are too narrow for tap cells.
proc top_free_area { die_x1 core_x0 core_y0 core_x1 core_y1 west_x east_x lane_y width height } {
  set halo [setting_nm TOP_LANE_HALO]
  set core [expr { double($core_x1 - $core_x0) * ($core_y1 - $core_y0) }]
  set lanes [expr { 2.0 * ($width + 2 * $halo) * ($height + 2 * $halo) }]
  set west_strip [expr { max(0, $west_x - $halo - $core_x0) }]
  set east_strip [expr { max(0, $core_x1 - ($east_x + $width + $halo)) }]
  set strips [expr { double($west_strip + $east_strip) * ($height + 2 * $halo) }]
  return [expr { ($core - $lanes - $strips) / 1.0e6 }]
}
