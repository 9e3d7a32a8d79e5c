# Top port registers under the north pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Find the band under the north pins
set band ""
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if { [$blockage isSoft] && [$box yMax] == [$core yMax] && [$box dx] == [$core dx] } {
    set band $box
  }
}
if { $band eq "" } {
  utl::error FLW 751 "Ports: no band under the north pins"
}

# Register behind a port, with the cells between them
# The walk goes at most TOP_PORT_WALK_DEPTH cells deep, because the
# timing-driven placement buffers the long port nets of the top before the
# registers are moved, and three cells stopped short of 302 of the 1,198
# north ports. From an input it follows only nets with a single load, so of
# an input that fans out only the port buffer moves. An output register may
# also feed its own hold mux, which moves with it.
proc flop_of { inst } {
  return [[$inst getMaster] isSequential]
}

proc loads_of { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads [$iterm getInst]
    }
  }
  return $loads
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return ""
}

proc pin_net { inst output } {
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] ne "NULL" && [$iterm getSigType] eq "SIGNAL" } {
      if { $output ? [$iterm isOutputSignal] : [$iterm isInputSignal] } {
        return [$iterm getNet]
      }
    }
  }
  return "NULL"
}

proc input_cells { net } {
  set cells {}
  for { set depth 0 } { $depth < $::env(TOP_PORT_WALK_DEPTH) && $net ne "NULL" } { incr depth } {
    set loads [loads_of $net]
    if { [llength $loads] != 1 } {
      return {}
    }
    set inst [lindex $loads 0]
    lappend cells $inst
    if { [flop_of $inst] } {
      return $cells
    }
    set net [pin_net $inst 1]
  }
  return {}
}

proc output_cells { net } {
  set cells {}
  for { set depth 0 } { $depth < $::env(TOP_PORT_WALK_DEPTH) && $net ne "NULL" } { incr depth } {
    set inst [driver_of $net]
    if { $inst eq "" } {
      return {}
    }
    if { [flop_of $inst] } {
      set data [[$inst findITerm D] getNet]
      set mux [driver_of $data]
      if { $mux ne "" && [llength [loads_of $data]] == 1 && ![flop_of $mux] } {
        lappend cells $mux
      }
      return [concat [list $inst] [lreverse $cells]]
    }
    lappend cells $inst
    set net [pin_net $inst 0]
  }
  return {}
}

proc port_cells { bterm } {
  set net [$bterm getNet]
  if { [$bterm getIoType] eq "INPUT" } {
    set cells [input_cells $net]
    set attached [loads_of $net]
  } else {
    set cells [output_cells $net]
    set attached [driver_of $net]
  }
  if { [llength $cells] == 0 && [llength $attached] == 1 } {
    set cells $attached
  }
  return $cells
}

# North ports from west to east
set ports {}
foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  if { [$bterm getSigType] eq "SIGNAL" && [$box yMin] > [$core yMax] } {
    lappend ports [list $bterm [expr { ([$box xMin] + [$box xMax]) / 2 }]]
  }
}
set ports [lsort -integer -index 1 $ports]

# Put each register and its buffer under its pin
# Neighbouring ports go to neighbouring rows of the band, so every row keeps
# room for the hold buffers that the repair adds later.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set band_rows [expr { [$band dy] / $row_height }]
set moved 0
set index 0
foreach entry $ports {
  lassign $entry bterm pin_x
  set cells [port_cells $bterm]
  set width 0
  foreach inst $cells {
    incr width [[$inst getMaster] getWidth]
  }
  set x [expr { $pin_x - $width / 2 }]
  set y [expr { [$band yMax] - ($index % $band_rows + 1) * $row_height }]
  set with_register 0
  foreach inst $cells {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x [[$inst getMaster] getWidth]
    if { [flop_of $inst] } {
      set with_register 1
    }
  }
  incr moved $with_register
  incr index
}
puts "Ports: registers of $moved of [llength $ports] north ports moved under their pins"
