# Macro placement and keep-outs

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr { [$core xMin] / double($dbu) }]
set core_y0 [expr { [$core yMin] / double($dbu) }]
set core_x1 [expr { [$core xMax] / double($dbu) }]
set core_y1 [expr { [$core yMax] / double($dbu) }]

# Name each memory by lane and role from its master and hierarchy
# Two memories of one role in a lane are told apart by name order, which
# puts record buffer 0 before buffer 1.
set found {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set name [$inst getName]
  if { ![regexp {u_lane_?\[?([0-9]+)} $name -> lane] } {
    utl::error FLW 511 "Macros: $name is in no lane"
  }
  set role ""
  switch -glob -- "$master $name" {
    "fakeregfile_32x46 *sorter*" { set role sorter5 }
    "fakeregfile_64x64 *sorter*" { set role sorter6 }
    "fakeregfile_128x64 *sorter*" { set role sorter7 }
    "fakeregfile_128x64 *builder*" { set role builder }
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

# Order along the south edge, from the lane's outer edge inwards
# The sorter sits under the quantizer at the outer side, the record buffers
# follow, and the builder memories end the row next to the encoder.
set row_order {sorter5 sorter6 sorter7 box0 id0 id1 box1 builder0 builder1}

# Width of a lane's row with its channels
set macro_width 0.0
set first_lane [lindex [dict keys $lane_memories] 0]
foreach role $row_order {
  set inst [$block findInst [dict get $lane_memories $first_lane $role]]
  set macro_width [expr { $macro_width + [[$inst getMaster] getWidth] / double($dbu) }]
}
set channel_count [expr { [llength $row_order] / 2 }]
set half_width [expr { ($core_x1 - $core_x0) / 2.0 }]
set channel [expr { min($::env(MACRO_CHANNEL), \
  ($half_width - $macro_width - $::env(MACRO_CHANNEL)) / $channel_count) }]
if { $channel < $::env(MACRO_CHANNEL) / 2.0 } {
  utl::error FLW 513 [format "Macros: a lane's row needs %.1f um, the half core is %.1f um" \
    [expr { $macro_width + ($channel_count + 1) * $::env(MACRO_CHANNEL) }] $half_width]
}
puts [format "Macros: row of %.1f um of memories with %.2f um channels per lane" $macro_width $channel]

# Place lane 0 from the west edge and lane 1 mirrored from the east edge
# Every memory has its pins on its west edge in R0. Pairs stand back to back,
# so each channel has the pins of two memories facing into it, and the last
# memory faces the encoder's side.
set channels {}
dict for {lane memories} $lane_memories {
  set east_side [expr { $lane % 2 == 1 }]
  set offset 0.0
  set index 0
  foreach role $row_order {
    set inst [$block findInst [dict get $memories $role]]
    set width [expr { [[$inst getMaster] getWidth] / double($dbu) }]
    set height [expr { [[$inst getMaster] getHeight] / double($dbu) }]
    set pins_inward [expr { $index % 2 == 0 }]
    if { $east_side } {
      set x [expr { $core_x1 - $offset - $width }]
      set orientation [expr { $pins_inward ? "R0" : "MY" }]
    } else {
      set x [expr { $core_x0 + $offset }]
      set orientation [expr { $pins_inward ? "MY" : "R0" }]
    }
    place_macro -macro_name [$inst getName] -location [list $x $core_y0] -orientation $orientation
    set offset [expr { $offset + $width }]
    if { $pins_inward } {
      if { $east_side } {
        set channel_x1 [expr { $core_x1 - $offset }]
        set channel_x0 [expr { $channel_x1 - $channel }]
      } else {
        set channel_x0 [expr { $core_x0 + $offset }]
        set channel_x1 [expr { $channel_x0 + $channel }]
      }
      lappend channels [list $channel_x0 $channel_x1 $height]
      set offset [expr { $offset + $channel }]
    } else {
      set previous [lindex $channels end]
      lset channels end 2 [expr { max([lindex $previous 2], $height) }]
    }
    incr index
  }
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

# Keep the global placer out of the channels
# Hold buffers for the memory inputs and the repair go there later, and logic
# crowding the channel mouths would block the pins.
foreach channel_box $channels {
  lassign $channel_box x0 x1 height
  create_blockage -region [list $x0 $core_y0 $x1 [expr { $core_y0 + $height }]] -soft
}
puts "Macros: [llength $channels] channels kept free of logic"
