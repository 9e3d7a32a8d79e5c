# Lane checks before freezing

source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr { [info exists ::env(LANE_CHECK_STAGE)] ? $::env(LANE_CHECK_STAGE) : "6_final" }]
load_design $stage.odb $stage.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Plant a fault for the check's self-test
if { [info exists ::env(LANE_CHECK_FAULT)] && $::env(LANE_CHECK_FAULT) ne "" } {
  source $::env(LANE_CHECK_FAULTS)
}

# Time the routed wires at both corners
read_spef $::env(LANE_SPEF)
set_propagated_clock [all_clocks]
set corners [lmap scene [sta::scenes] { $scene name }]

set report [open $::env(LANE_CHECK_REPORT) w]
set passed 0
set failed 0
proc judge { name ok detail } {
  global report passed failed
  set line "[expr { $ok ? "PASS" : "FAIL" }] $name: $detail"
  puts "lane-checks: $line"
  puts $report $line
  if { $ok } {
    incr passed
  } else {
    incr failed
  }
}
proc note { line } {
  global report
  puts "lane-checks: $line"
  puts $report "  $line"
}
puts $report "stage $stage, database sha256 [string range [lindex [exec sha256sum $::env(RESULTS_DIR)/$stage.odb] 0] 0 11]"

# Count cells and memories
# Taps, fill and decap are no logic. The hold repair names every buffer it
# adds hold<N>, which tells them apart from setup repair and the tree.
set cells 0
set slvt 0
set cell_area 0.0
set hold_cells 0
set hold_area 0.0
set macro_area 0.0
set macro_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    lappend macro_masters $name
    continue
  }
  if { [$master isFiller] || [string match TAPCELL* $name] || [string match DECAP* $name]
       || [string match FILLER* $name] } {
    continue
  }
  incr cells
  set cell_area [expr { $cell_area + $area }]
  if { [string match *_ASAP7_75t_SL $name] } {
    incr slvt
  }
  if { [regexp {^hold[0-9]+$} [$inst getName]] } {
    incr hold_cells
    set hold_area [expr { $hold_area + $area }]
  }
}

# Threshold flavours
set share [expr { 100.0 * $slvt / max($cells, 1) }]
judge "SLVT share" [expr { $share <= 25.0 }] [format "%d of %d cells, %.1f %% (at most 25 %%)" $slvt $cells $share]

# Hold buffers
set share [expr { 100.0 * $hold_area / max($cell_area, 1e-9) }]
judge "hold buffers" [expr { $share < 7.0 }] \
  [format "%d cells, %.1f of %.1f um2, %.2f %% of the cell area (under 7 %%)" $hold_cells $hold_area $cell_area $share]

# Utilization of the core
# The outline was fixed at 62% of the scan netlist. A repair after that may
# fill it up to 72% routed, as long as the lane still routes and closes.
set core [$block getCoreArea]
set core_area [expr { double([$core dx]) * [$core dy] / $dbu / $dbu }]
set share [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]
judge "utilization" [expr { $share <= 72.0 }] \
  [format "%.1f um2 of cells and %.1f um2 of memories over %.1f um2, %.2f %% (at most 72 %%)" \
     $cell_area $macro_area $core_area $share]

# Clock transition on every pin of the clock nets
# The tree builder marks its nets as clock nets, and the memory clock nets
# are marked when they are made.
set worst 0.0
set worst_pin ""
set pins 0
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  foreach iterm [$net getITerms] {
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if { $pin eq "" } {
      continue
    }
    incr pins
    set slew [get_property $pin slew_max]
    if { $slew > $worst } {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
}
judge "clock transition" [expr { $pins > 0 && $worst <= 80.0 }] \
  [format "worst %.1f ps at %s over %d clock pins (at most 80 ps)" $worst $worst_pin $pins]

# Latency of a rising clock edge at a pin, midway between early and late
proc latency { pin corner } {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  foreach line [split $text "\n"] {
    if { [regexp {^\s*\(clk \^\) r (\S+):(\S+)} $line -> early late] } {
      return [expr { ($early + $late) / 2.0 }]
    }
  }
  return ""
}

# Skew and insertion of the lane's own tree at each corner
# The memories are left out of the skew, and their offsets from the
# register mean are noted.
foreach corner $corners {
  set times {}
  foreach pin [all_registers -rise_clock clk -clock_pins] {
    if { [get_property [$pin instance] ref_name] in $macro_masters } {
      continue
    }
    set time [latency $pin $corner]
    if { $time ne "" } {
      lappend times $time
    }
  }
  if { [llength $times] == 0 } {
    judge "skew at $corner" 0 "no register clock pins"
    continue
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr { [tcl::mathop::+ {*}$times] / double([llength $times]) }]
  judge "skew at $corner" [expr { $high - $low <= 20.0 }] \
    [format "%d registers, insertion %.1f to %.1f ps, mean %.1f ps, skew %.1f ps (at most 20 ps)" \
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
      set time [latency [get_pins "[$inst getName]/$pin_name"] $corner]
      if { $time ne "" } {
        note [format "memory %s %s at %s: %.1f ps, %+.1f from the register mean" \
          [string map {\\ {}} [$inst getName]] $pin_name $corner $time [expr { $time - $mean }]]
      }
    }
  }
}

puts $report "$passed passed, $failed failed"
close $report
puts "lane-checks: $passed passed, $failed failed"
if { $failed > 0 } {
  exit 1
}
