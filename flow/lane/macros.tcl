# Lane macro placement and keep-outs

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set channel $::env(MACRO_CHANNEL)
set gap $::env(MACRO_ROWS_HALO_X)

# Name each memory by its role from its master and hierarchy
# Two memories of one role are told apart by name order, which puts record
# buffer 0 before buffer 1. The builder's two child memories are the 128x64
# memories outside the sorter and the sorted-entry queue, wherever the RTL
# puts their ports.
set found {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  set plain [string map {\\ {}} $name]
  set role ""
  switch -glob -- "$master $plain" {
    "fakeregfile_32x46 *sorter*" { set role sorter5 }
    "fakeregfile_64x64 *sorter*" { set role sorter6 }
    "fakeregfile_128x64 *sorter*" { set role sorter7 }
    "fakeregfile_128x64 *sorted_queue*" { set role queue }
    "fakeregfile_128x64 *" { set role builder }
    "fakeram_256x64 *record_store*" { set role box }
    "fakeram7_256x32 *record_store*" { set role id }
  }
  if { $role eq "" } {
    utl::error FLW 611 "Macros: no place for $master $name"
  }
  dict lappend found $role $name
}

set memories {}
dict for {role names} $found {
  set names [lsort $names]
  if { [llength $names] == 1 } {
    dict set memories $role [lindex $names 0]
  } else {
    for { set index 0 } { $index < [llength $names] } { incr index } {
      dict set memories $role$index [lindex $names $index]
    }
  }
}

# Place one memory, counting x from the lane's outer (west) edge
# R0 has the pins west, MY has them east.
set ::macro_pin_edges {}
proc place_memory { inst outward up orientation } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set width [expr { [[$inst getMaster] getWidth] / double($dbu) }]
  set height [expr { [[$inst getMaster] getHeight] / double($dbu) }]
  set x [expr { [$core xMin] / double($dbu) + $outward }]
  set y [expr { [$core yMin] / double($dbu) + $up }]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  lassign [$inst getLocation] x y
  set x [expr { $x / double($dbu) }]
  set y [expr { $y / double($dbu) }]
  set pin_x [expr { $orientation eq "R0" ? $x : $x + $width }]
  lappend ::macro_pin_edges [list $pin_x $y [expr { $y + $height }] [expr { $orientation eq "R0" ? -1 : 1 }]]
  return [list $width $height]
}

# South row from the outer edge inwards
# Each pair faces its channel, and a stack puts memories on top of each
# other with their pins on the same side.
set outward 0.0
foreach entry $::env(MACRO_SOUTH_ROW) {
  switch [lindex $entry 0] {
    channel { set outward [expr { $outward + $channel }]; continue }
    gap { set outward [expr { $outward + $gap }]; continue }
    stack { set parts [lrange $entry 1 end] }
    default { set parts [list $entry] }
  }
  set up 0.0
  set stack_width 0.0
  foreach part $parts {
    lassign $part item orientation
    if { ![dict exists $memories $item] } {
      utl::error FLW 612 "Macros: the row names $item, which the lane does not have"
    }
    lassign [place_memory [$block findInst [dict get $memories $item]] $outward $up $orientation] width height
    set up [expr { $up + $height + $gap }]
    set stack_width [expr { max($stack_width, $width) }]
  }
  set outward [expr { $outward + $stack_width }]
}
set core_width [expr { [$core dx] / double($dbu) }]
puts [format "Macros: south row %.2f um of the core's %.2f um" $outward $core_width]
if { $outward > $core_width } {
  utl::error FLW 613 "Macros: the south row is wider than the core"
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
# need that strip.
set strip $::env(MACRO_PIN_STRIP)
foreach edge $::macro_pin_edges {
  lassign $edge x y0 y1 side
  set x_far [expr { $x + $side * $strip }]
  create_blockage -region [list [expr { min($x, $x_far) }] $y0 [expr { max($x, $x_far) }] $y1] -soft
}
puts "Macros: [llength $::macro_pin_edges] pin edges with a strip of $strip um kept for hold buffers"
