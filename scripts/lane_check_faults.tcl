# Planted faults for the lane checks

# Each fault breaks one rule in the loaded database only, which is never
# written back, so that the check of that rule must fail.
set fault $::env(LANE_CHECK_FAULT)
set block [ord::get_db_block]
set db [ord::get_db]
puts "lane-checks: planting the fault $fault"

proc logic_cells {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if { [$master isBlock] || [$master isFiller] || [string match TAPCELL* $name] || [string match DECAP* $name]
         || [string match FILLER* $name] } {
      continue
    }
    lappend found $inst
  }
  return $found
}

# Leaf buffer of the clock tree with the most sinks
proc busiest_clock_buffer {} {
  set best ""
  set best_count 0
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] ne "CLOCK" } {
      continue
    }
    set driver ""
    set count 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      } else {
        incr count
      }
    }
    if { $driver ne "" && [string match BUF* [[$driver getMaster] getName]] && $count > $best_count } {
      set best $driver
      set best_count $count
    }
  }
  puts "lane-checks: [$best getName] drives $best_count clock pins"
  return $best
}

# Add unconnected cells named as the given pattern up to an area
proc add_cells { pattern master_name area } {
  set master [[ord::get_db] findMaster $master_name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set each [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  set count [expr { int(ceil($area / $each)) }]
  for { set index 0 } { $index < $count } { incr index } {
    odb::dbInst_create [ord::get_db_block] $master [format $pattern [expr { 900000 + $index }]]
  }
  puts [format "lane-checks: %d cells of %s added, %.1f um2" $count $master_name [expr { $count * $each }]]
}

switch $fault {
  slvt {
    # Swap LVT cells for their SLVT twins until 30% of the cells are SLVT
    set cells [logic_cells]
    set wanted [expr { int(0.30 * [llength $cells]) }]
    set swapped 0
    foreach inst $cells {
      set name [[$inst getMaster] getName]
      if { $swapped >= $wanted } {
        break
      }
      if { ![string match *_ASAP7_75t_L $name] } {
        continue
      }
      set twin [$db findMaster [string range $name 0 end-1]SL]
      if { $twin ne "NULL" && [$inst swapMaster $twin] } {
        incr swapped
      }
    }
    puts "lane-checks: $swapped cells swapped for SLVT"
  }
  hold {
    # Add hold buffers worth 8% of the cell area
    set area 0.0
    foreach inst [logic_cells] {
      set master [$inst getMaster]
      set area [expr { $area + double([$master getWidth]) * [$master getHeight] }]
    }
    set dbu [$block getDbUnitsPerMicron]
    add_cells "hold%d" HB4xp67_ASAP7_75t_L [expr { 0.08 * $area / $dbu / $dbu }]
  }
  utilization {
    # Add cells worth 3% of the core area
    set core [$block getCoreArea]
    set dbu [$block getDbUnitsPerMicron]
    add_cells "fault_cell_%d" BUFx4_ASAP7_75t_L [expr { 0.03 * [$core dx] * [$core dy] / $dbu / $dbu }]
  }
  slew {
    # Give the busiest leaf of the tree the weakest delay cell
    [busiest_clock_buffer] swapMaster [$db findMaster HB1xp67_ASAP7_75t_L]
  }
  skew {
    # Hang five registers of the busiest leaf on the net before its buffer
    set buffer [busiest_clock_buffer]
    set parent ""
    set leaf ""
    foreach iterm [$buffer getITerms] {
      if { [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL" } {
        continue
      }
      if { [$iterm isOutputSignal] } {
        set leaf [$iterm getNet]
      } else {
        set parent [$iterm getNet]
      }
    }
    set moved 0
    foreach iterm [$leaf getITerms] {
      if { $moved < 5 && [$iterm isInputSignal] } {
        $iterm disconnect
        $iterm connect $parent
        incr moved
      }
    }
    puts "lane-checks: $moved registers moved from [$leaf getName] to [$parent getName]"
  }
  default {
    error "lane-checks: unknown fault $fault"
  }
}
