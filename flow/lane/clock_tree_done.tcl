# After the lane clock tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Buffers and inverters of a clock tree
proc clock_repeater { inst } {
  regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]
}

proc clock_output { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Leaf nets below a clock net that reach registers in the root's polarity
proc clock_leaves { root } {
  set leaves {}
  set nets [list [list $root 0]]
  while { [llength $nets] > 0 } {
    lassign [lindex $nets end] net inverted
    set nets [lrange $nets 0 end-1]
    set registers 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if { [clock_repeater $inst] && [clock_output $inst] ne "NULL" } {
        lappend nets [list [clock_output $inst] [expr { $inverted ^ [string match *INV* [$master getName]] }]]
      } elseif { [$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]] } {
        incr registers
      }
    }
    if { $registers > 0 && !$inverted && $net ne $root } {
      lappend leaves $net
    }
  }
  return $leaves
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

# Mean latency of a clock at the registers, memories left out
proc mean_latency { clock corner } {
  set sum 0.0
  set count 0
  foreach pin [all_registers -rise_clock $clock -clock_pins] {
    if { [string match fake* [get_property [$pin instance] ref_name]] } {
      continue
    }
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if { [regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late] } {
      set sum [expr { $sum + ($early + $late) / 2.0 }]
      incr count
    }
  }
  return [expr { $sum / max($count, 1) }]
}

# Latency at one pin of the first clock that reaches it
proc pin_latency { pin corner } {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if { [regexp {\((\S+) \^\) r (\S+):(\S+)} $text -> clock early late] } {
    return [expr { ($early + $late) / 2.0 }]
  }
  return ""
}

# Hang each memory on the leaf of its own tree nearest to its clock pins
# A copy of that leaf's buffer, driven from the leaf buffer's own input,
# drives the memory alone. The memory then sees the clock at the same level
# as the leaf's registers, while its 25 fF a pin stay off their net.
set memories {}
set memory_buffers {}
foreach entry $::memory_clock_pins {
  lassign $entry inst_name pin net_name
  dict lappend memories $inst_name [list $pin $net_name]
}
dict for {inst_name pins} $memories {
  set inst [$block findInst $inst_name]
  set root [$block findNet [lindex $pins 0 1]]
  set pin_box [[$inst findITerm [lindex $pins 0 0]] getBBox]
  set pin_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
  set pin_y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]

  # Find the nearest leaf
  set best ""
  foreach leaf [clock_leaves $root] {
    set driver [[net_driver $leaf] getInst]
    lassign [$driver getLocation] x y
    set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
    if { $best eq "" || $distance < $best_distance } {
      set best $driver
      set best_distance $distance
    }
  }
  if { $best eq "" } {
    utl::error FLW 541 "Memory clocks: no leaf of [$root getName] for $inst_name"
  }
  set parent ""
  foreach iterm [$best getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
      set parent [$iterm getNet]
    }
  }

  # Put the copy just outside the memory's pin edge
  set box [$inst getBBox]
  set master [$best getMaster]
  if { $pin_x - [$box xMin] < [$box xMax] - $pin_x } {
    set x [expr { [$box xMin] - [$master getWidth] - 2 * $dbu }]
  } else {
    set x [expr { [$box xMax] + 2 * $dbu }]
  }
  set name "[string map {/ _ . _ [ _ ] _ \\ {}} $inst_name]_clock"
  set buffer [odb::dbInst_create $block $master ${name}_buffer]
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  foreach iterm [$buffer getITerms] {
    if { [$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "SIGNAL" } {
      $iterm connect $parent
    } elseif { [$iterm isOutputSignal] } {
      $iterm connect $net
    }
  }
  foreach entry $pins {
    [$inst findITerm [lindex $entry 0]] connect $net
  }
  lappend memory_buffers $buffer [get_pins "$inst_name/[lindex $pins 0 0]"]
  puts [format "Memory clocks: %s on a copy of %s (%s), %.1f um from its pins" $inst_name \
    [$best getName] [$master getName] [expr { $best_distance / double($dbu) }]]
}
estimate_parasitics -placement
set core_mean [mean_latency clk slow]

# Size each memory's clock buffer to meet the register mean
# Two clock pins of 25 fF make a copy of the leaf buffer late by up to
# 27 ps, and a late memory clock needs that much more hold padding on every
# input. The size that brings the memory nearest the mean at the slow
# corner is kept.
foreach {buffer pin} $memory_buffers {
  set best ""
  foreach name $::env(MEMORY_CLOCK_BUFFERS) {
    $buffer swapMaster [[ord::get_db] findMaster $name]
    set offset [expr { [pin_latency $pin slow] - $core_mean }]
    if { $best eq "" || abs($offset) < abs($best_offset) } {
      set best $name
      set best_offset $offset
    }
  }
  $buffer swapMaster [[ord::get_db] findMaster $best]
  puts [format "Memory clocks: %s %s, %+.1f ps from the register mean" [$buffer getName] $best $best_offset]
}

global_connect

# Time the ports from the mean clock arrival
# The constraints place the port delays at the register nearest the mean
# arrival once the tree stands, so they are read again before the repair.
set ::clock_tree_built 1
source $::env(LAYOUT_CONSTRAINTS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair setup and hold with the tree in place
source $::env(LAYOUT_DIR)/delay_cells.tcl
set ::env(SETUP_SLACK_MARGIN) $::env(LAYOUT_SETUP_MARGIN)
set ::env(HOLD_SLACK_MARGIN) $::env(LAYOUT_HOLD_MARGIN)
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

# Report timing with the tree
set report_stage 4_cts
source $::env(LAYOUT_DIR)/report_timing.tcl
