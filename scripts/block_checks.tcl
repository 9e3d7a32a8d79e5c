# Block checks of the speed grade

set stage $::env(BLOCK_CHECK_STAGE)
if { $stage ni {outline placed routed} } {
  error "block_checks.tcl: BLOCK_CHECK_STAGE must be outline, placed or routed, not '$stage'"
}
set corner [expr { $stage eq "routed" ? $::env(BLOCK_CHECK_CORNER) : "" }]
set layout $::env(BLOCK_CHECK_LAYOUT)
set label [expr { $stage eq "routed" ? "routed at $corner" : $stage }]
puts "block-checks: $label, $layout"

# Read the views and the layout
# Timing needs the corner's libraries, which are read first. The outline
# stage reads the synthesized netlist, whose flops are not yet scan flops.
if { $stage eq "routed" } {
  foreach library $::env(BLOCK_CHECK_LIBERTY) {
    read_liberty $library
  }
}
foreach lef $::env(BLOCK_CHECK_LEFS) {
  read_lef $lef
}
if { $stage eq "outline" } {
  read_verilog $layout
  link_design $::env(BLOCK_CHECK_TOP)
} else {
  read_def $layout
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set report [open $::env(BLOCK_CHECK_REPORT) w]
set passed 0
set failed 0
proc judge { name ok detail } {
  global report passed failed
  set line "[expr { $ok ? "PASS" : "FAIL" }] $name: $detail"
  puts "block-checks: $line"
  puts $report $line
  if { $ok } {
    incr passed
  } else {
    incr failed
  }
}
proc note { line } {
  global report
  puts "block-checks: $line"
  puts $report "  $line"
}
puts $report "$label, [file tail $layout], sha256 [string range [lindex [exec sha256sum $layout] 0] 0 11]"

proc area_um2 { master } {
  global dbu
  return [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
}

# Plant a fault for the self-test
# The lane checks' faults serve here. The utilization fault of this script
# adds cells worth a tenth of the core, because the lane's 2% can stay
# under the limit.
set fault [expr { [info exists ::env(BLOCK_CHECK_FAULT)] ? $::env(BLOCK_CHECK_FAULT) : "" }]
if { $fault eq "utilization" } {
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  lassign $::env(BLOCK_CHECK_CORE) x0 y0 x1 y1
  set count [expr { int(ceil(0.10 * ($x1 - $x0) * ($y1 - $y0) / [area_um2 $master])) }]
  for { set index 0 } { $index < $count } { incr index } {
    odb::dbInst_create $block $master fault_cell_$index
  }
  puts [format "block-checks: planted %d cells of BUFx4_ASAP7_75t_L, %.1f um2" $count [expr { $count * [area_um2 $master] }]]
} elseif { $fault ne "" } {
  set ::env(LANE_CHECK_FAULT) $fault
  source $::env(BLOCK_CHECK_FAULTS)
}

# Count cells and memories
# Taps, fill and decap are no logic. The hold repair names every buffer it
# adds hold<N>, which tells them apart from setup repair and the tree. At
# the outline every plain flop counts as the scan flop that replaces it.
set cells 0
set slvt 0
set cell_area 0.0
set hold_cells 0
set hold_area 0.0
set macro_area 0.0
set macro_masters {}
set flops 0
set scan_master [[ord::get_db] findMaster $::env(SCAN_FLOP_MASTER)]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + [area_um2 $master] }]
    lappend macro_masters $name
    continue
  }
  if { [$master isFiller] || [string match TAPCELL* $name] || [string match DECAP* $name]
       || [string match FILLER* $name] } {
    continue
  }
  if { $stage eq "outline" && [string match $::env(PLAIN_FLOP_PATTERN) $name] } {
    set master $scan_master
    incr flops
  }
  incr cells
  set cell_area [expr { $cell_area + [area_um2 $master] }]
  if { [string match *_ASAP7_75t_SL $name] } {
    incr slvt
  }
  if { [regexp {^hold[0-9]+$} [$inst getName]] } {
    incr hold_cells
    set hold_area [expr { $hold_area + [area_um2 $master] }]
  }
}
if { $cells == 0 } {
  judge "cells" 0 "no standard cells in $layout"
}

# Utilization in the released outline
# The outline stage takes the released core, and a layout must have it.
lassign $::env(BLOCK_CHECK_CORE) x0 y0 x1 y1
set core_area [expr { ($x1 - $x0) * ($y1 - $y0) }]
set share [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]
set figure [format "%.2f %% (%.1f um2 of cells and %.1f um2 in %d memories over %.1f um2)" \
  $share $cell_area $macro_area [llength $macro_masters] $core_area]
if { $stage eq "outline" } {
  set limit $::env(BLOCK_CHECK_OUTLINE_LIMIT)
  judge "utilization at the outline" [expr { $share <= $limit }] \
    [format "%s, %d flops counted as %s (at most %g %%)" $figure $flops $::env(SCAN_FLOP_MASTER) $limit]
} elseif { $stage eq "placed" || $corner eq "SS" } {
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set have [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { format %.3f [expr { double($value) / $dbu }] }]
  set die_size [format "%.3f %.3f" [expr { double([$die dx]) / $dbu }] [expr { double([$die dy]) / $dbu }]]
  set released [lmap value $::env(BLOCK_CHECK_CORE) { format %.3f $value }]
  set released_die [join [lmap value $::env(BLOCK_CHECK_DIE) { format %.3f $value }]]
  if { $have eq $released && $die_size eq $released_die } {
    judge "$stage utilization" 1 "$figure in the released die and core"
  } else {
    judge "$stage utilization" 0 "$figure, die $die_size um and core $have um, released die $released_die um and core $released um"
  }
}

# Threshold flavours and hold buffers of the routed block
if { $stage eq "routed" && $corner eq "SS" } {
  set share [expr { 100.0 * $slvt / max($cells, 1) }]
  judge "SLVT share" [expr { $cells > 0 && $share <= 25.0 }] \
    [format "%d of %d cells, %.1f %% (at most 25 %%)" $slvt $cells $share]
  set share [expr { 100.0 * $hold_area / max($cell_area, 1e-9) }]
  judge "hold buffers" [expr { $cells > 0 && $share < 7.0 }] \
    [format "%d cells, %.1f of %.1f um2, %.2f %% of the cell area (under 7 %%)" $hold_cells $hold_area $cell_area $share]
}

if { $stage ne "routed" } {
  puts $report "$passed passed, $failed failed"
  close $report
  puts "block-checks: $passed passed, $failed failed"
  exit [expr { $failed > 0 }]
}

# Constrain as sign-off does
# The constraints put the port budgets at the mean clock arrival of the
# built tree, so the parasitics are read before them, and again after them
# for the port loads.
read_spef $::env(BLOCK_CHECK_SPEF)
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
source $::env(BLOCK_CHECK_SDC)
foreach clock [all_clocks] {
  if { ![$clock is_virtual] } {
    set_propagated_clock $clock
  }
}
read_spef $::env(BLOCK_CHECK_SPEF)

# Transition at the clock pins of the registers
# Sign-off reads the slew at every register's clock pin that a clock
# reaches, memories left out, and holds the worst at the typical corner.
set worst 0.0
set worst_pin ""
set pins 0
foreach pin [all_registers -clock_pins] {
  if { [get_property [$pin instance] ref_name] in $macro_masters || [llength [get_property $pin clocks]] == 0 } {
    continue
  }
  incr pins
  set slew [get_property $pin slew_max]
  if { $slew > $worst } {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}
set register_worst $worst
set register_slew [format "worst %.1f ps at %s over %d register clock pins" $worst $worst_pin $pins]

# Transition on every pin of the clock nets
# The tree builder marks its nets as clock nets, and the memory clock nets
# are marked when they are made.
set worst 0.0
set worst_pin ""
set net_pins 0
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  foreach iterm [$net getITerms] {
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if { $pin eq "" } {
      continue
    }
    incr net_pins
    set slew [get_property $pin slew_max]
    if { $slew > $worst } {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
}
set net_slew [format "worst %.1f ps at %s over %d clock net pins" $worst $worst_pin $net_pins]
if { $corner eq "TT" } {
  judge "clock transition at TT" [expr { $pins > 0 && $register_worst <= 60.0 }] "$register_slew (at most 60 ps)"
  note "clock nets at TT: $net_slew"
} else {
  judge "clock transition at $corner" [expr { $net_pins > 0 && $worst <= 80.0 }] "$net_slew (at most 80 ps)"
  note "register clock pins at $corner: $register_slew"
}

# Latency of a rising clock edge at a pin, midway between early and late
proc latency { pin clock } {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  foreach line [split $text "\n"] {
    if { [regexp "^\\s*\\($clock \\^\\) r (\\S+):(\\S+)" $line -> early late] } {
      return [expr { ($early + $late) / 2.0 }]
    }
  }
  return ""
}

# Skew of each tree over its registers
# Memories and clock gates are no sinks of the tree, and the memories'
# offsets from the register mean are noted.
foreach clock [lmap clock [all_clocks] { get_name $clock }] {
  set times {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set inst [$pin instance]
    if { [get_property $inst ref_name] in $macro_masters } {
      continue
    }
    set gate 0
    foreach output [get_pins -quiet -of_objects $inst -filter "direction == output"] {
      if { [sta::is_clock $output] } {
        set gate 1
      }
    }
    if { $gate } {
      continue
    }
    set time [latency $pin $clock]
    if { $time ne "" } {
      lappend times $time
    }
  }
  if { [llength $times] == 0 } {
    judge "skew of $clock at $corner" 0 "no register clock pins"
    continue
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr { [tcl::mathop::+ {*}$times] / double([llength $times]) }]
  judge "skew of $clock at $corner" [expr { $high - $low <= 30.0 }] \
    [format "%d registers, insertion %.1f to %.1f ps, mean %.1f ps, skew %.1f ps (at most 30 ps)" \
       [llength $times] $low $high $mean [expr { $high - $low }]]
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set pin_name [[$iterm getMTerm] getName]
      if { $pin_name ni {clk rclk wclk} || [$iterm getNet] eq "NULL" } {
        continue
      }
      set time [latency [get_pins "[$inst getName]/$pin_name"] $clock]
      if { $time ne "" } {
        note [format "memory %s %s: %.1f ps, %+.1f from the register mean" \
          [string map {\\ {}} [$inst getName]] $pin_name $time [expr { $time - $mean }]]
      }
    }
  }
}

puts $report "$passed passed, $failed failed"
close $report
puts "block-checks: $passed passed, $failed failed"
exit [expr { $failed > 0 }]
