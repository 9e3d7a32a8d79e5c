# Macro placement and keep-outs

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set channel $::env(MACRO_CHANNEL)
set gap $::env(MACRO_ROWS_HALO_X)

# Name each memory by lane and role from its master and hierarchy
# Two memories of one role in a lane are told apart by name order, which
# puts record buffer 0 before buffer 1. The builder's two child memories
# are the lane's 128x64 memories outside the sorter, wherever the RTL puts
# their ports.
set found {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set name [$inst getName]
  set plain [string map {\\ {}} $name]
  if { ![regexp {lane_?\[?([0-9]+)} $plain -> lane] } {
    utl::error FLW 511 "Macros: $name is in no lane"
  }
  set role ""
  switch -glob -- "$master $plain" {
    "fakeregfile_32x46 *sorter*" { set role sorter5 }
    "fakeregfile_64x64 *sorter*" { set role sorter6 }
    "fakeregfile_128x64 *sorter*" { set role sorter7 }
    "fakeregfile_128x64 *" { set role builder }
    "fakeram_256x64 *record_store*" { set role box }
    "fakeram7_256x32 *record_store*" { set role id }
  }
  if { $role eq "" } {
    utl::error FLW 512 "Macros: no place for $master $name"
  }
  dict lappend found $lane $role $name
}

set lane_memories {}
dict for {lane roles} $found {
  set names {}
  foreach {role name} $roles {
    dict lappend names $role $name
  }
  dict for {role list} $names {
    set list [lsort $list]
    if { [llength $list] == 1 } {
      dict set lane_memories $lane $role [lindex $list 0]
    } else {
      for { set index 0 } { $index < [llength $list] } { incr index } {
        dict set lane_memories $lane $role$index [lindex $list $index]
      }
    }
  }
}

# Place one memory of a lane, counting x from the lane's outer edge
# Lane 0 grows from the west edge. Lane 1 is its mirror image from the east
# edge, so its memories take the other orientation. R0 has the pins west.
set ::macro_pin_edges {}
proc place_memory { lane inst outward up orientation } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set width [expr { [[$inst getMaster] getWidth] / double($dbu) }]
  set height [expr { [[$inst getMaster] getHeight] / double($dbu) }]
  if { $lane % 2 == 0 } {
    set x [expr { [$core xMin] / double($dbu) + $outward }]
  } else {
    set x [expr { [$core xMax] / double($dbu) - $outward - $width }]
    set orientation [expr { $orientation eq "R0" ? "MY" : "R0" }]
  }
  set y [expr { [$core yMin] / double($dbu) + $up }]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  lassign [$inst getLocation] x y
  set x [expr { $x / double($dbu) }]
  set y [expr { $y / double($dbu) }]
  set pin_x [expr { $orientation eq "R0" ? $x : $x + $width }]
  lappend ::macro_pin_edges [list $pin_x $y [expr { $y + $height }] [expr { $orientation eq "R0" ? -1 : 1 }]]
  return [list $width $height]
}

# South row of each lane, from the outer edge inwards
# Each record buffer's two memories face each other across a channel, and
# the pairs stand back to back. A stack puts memories on top of each other,
# with their pins on the same side.
# After "far", the rest of the row stands against the lane's inner edge.
proc row_width { memories entries } {
  set total 0.0
  foreach entry $entries {
    switch [lindex $entry 0] {
      channel { set total [expr { $total + $::env(MACRO_CHANNEL) }]; continue }
      gap { set total [expr { $total + $::env(MACRO_ROWS_HALO_X) }]; continue }
      stack { set parts [lrange $entry 1 end] }
      default { set parts [list $entry] }
    }
    set widest 0.0
    foreach part $parts {
      set master [[[ord::get_db_block] findInst [dict get $memories [lindex $part 0]]] getMaster]
      set widest [expr { max($widest, [$master getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])) }]
    }
    set total [expr { $total + $widest }]
  }
  return $total
}

set south_row $::env(MACRO_SOUTH_ROW)
set core [$block getCoreArea]
set lane_width [expr { ([$core xMax] - [$core xMin]) / double($dbu) / [dict size $lane_memories] }]
dict for {lane memories} $lane_memories {
  set outward 0.0
  set index 0
  foreach entry $south_row {
    incr index
    switch [lindex $entry 0] {
      channel { set outward [expr { $outward + $channel }]; continue }
      gap { set outward [expr { $outward + $gap }]; continue }
      far {
        set outward [expr { $lane_width - [row_width $memories [lrange $south_row $index end]] }]
        continue
      }
      stack { set parts [lrange $entry 1 end] }
      default { set parts [list $entry] }
    }
    set up 0.0
    set stack_width 0.0
    foreach part $parts {
      lassign $part item orientation
      lassign [place_memory $lane [$block findInst [dict get $memories $item]] $outward $up $orientation] \
        width height
      set up [expr { $up + $height + $gap }]
      set stack_width [expr { max($stack_width, $width) }]
    }
    set outward [expr { $outward + $stack_width }]
  }
  puts [format "Macros: lane %d row %.2f um wide" $lane $outward]
}

# Report where each memory went
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lassign [$inst getLocation] x y
    puts [format "Macros: %-60s %-18s %4s at %8.3f %8.3f" [$inst getName] \
      [[$inst getMaster] getName] [$inst getOrient] [expr { $x / double($dbu) }] \
      [expr { $y / double($dbu) }]]
  }
}

# Keep the global placer off a strip in front of every pin edge
# The hold buffers of the memory inputs and the registers of their outputs
# need that strip, and logic crowding the pins would block them. The rest of
# each channel takes the unit's own logic.
set strip $::env(MACRO_PIN_STRIP)
foreach edge $::macro_pin_edges {
  lassign $edge x y0 y1 side
  set x_far [expr { $x + $side * $strip }]
  create_blockage -region [list [expr { min($x, $x_far) }] $y0 [expr { max($x, $x_far) }] $y1] -soft
}
puts "Macros: [llength $::macro_pin_edges] pin edges with a strip of $strip um kept for hold buffers"
