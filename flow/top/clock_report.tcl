# Clock balance over the top and both lanes

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(TOP_REPORT_STAGE)
load_design $stage.odb $stage.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

set report $::env(REPORTS_DIR)/${stage}_clock_balance.txt
set stream [open $report w]
proc say { line } {
  global stream
  puts $line
  puts $stream $line
}
say "stage $stage, database sha256 [string range [lindex [exec sha256sum $::env(RESULTS_DIR)/$stage.odb] 0] 0 11]"

# Extract the routed wires, or estimate them on a placement
set routed 0
foreach net [$block getNets] {
  if { [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL" } {
    set routed 1
    break
  }
}
if { $routed } {
  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
  say "parasitics extracted from the routed wires"
} else {
  estimate_parasitics -placement
  say "parasitics estimated from the placement"
}

# Latency and slew of a rising clock edge at a pin, midway between early and late
proc latency { pin clock corner } {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  foreach line [split $text "\n"] {
    if { [regexp "^\\s*\\($clock \\^\\) r (\\S+):(\\S+)" $line -> early late] } {
      return [expr { ($early + $late) / 2.0 }]
    }
  }
  return ""
}

# Internal latency of the lane's tree from its timing view
# The view gives the earliest and latest paths from the clock pin to the
# lane's registers against the slew at the pin, rising edge. The value at
# the table's middle index stands for the pin's slew, which the top's
# tree keeps well inside the table.
proc view_latency { liberty kind } {
  set handle [open $liberty]
  set text [read $handle]
  close $handle
  set start [string first {pin("clk")} $text]
  set at [string first "timing_type : $kind;" $text $start]
  if { $start < 0 || $at < 0 } {
    error "clock_report: no $kind at clk in $liberty"
  }
  set values [string first "values(" $text $at]
  set close [string first ")" $text $values]
  set numbers [split [string map {\" "" \\ "" "\n" ""} [string range $text [expr { $values + 7 }] [expr { $close - 1 }]]] ","]
  set numbers [lmap number $numbers { string trim $number }]
  return [lindex $numbers [expr { [llength $numbers] / 2 }]]
}

proc window { times } {
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr { [tcl::mathop::+ {*}$times] / double([llength $times]) }]
  return [list $low $high $mean]
}

# Top registers and lane pins at each corner
set libraries [dict create slow $::env(LANE_LIB_SS) fast $::env(LANE_LIB_FF)]
set lanes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend lanes [$inst getName]
  }
}
foreach clock [lmap clock [all_clocks] { get_name $clock }] {
  foreach corner [lmap scene [sta::scenes] { $scene name }] {
    set registers {}
    foreach pin [all_registers -rise_clock $clock -clock_pins] {
      if { [get_property [$pin instance] is_macro] } {
        continue
      }
      set time [latency $pin $clock $corner]
      if { $time ne "" } {
        lappend registers $time
      }
    }
    say "$clock at $corner"
    if { [llength $registers] == 0 } {
      say "  no top registers"
      continue
    }
    lassign [window $registers] low high mean
    say [format "  top registers %6d sinks  insertion %6.1f to %6.1f, mean %6.1f  skew %5.1f ps" \
      [llength $registers] $low $high $mean [expr { $high - $low }]]
    set all_low $low
    set all_high $high
    foreach name $lanes {
      set time [latency [get_pins "$name/clk"] $clock $corner]
      if { $time eq "" } {
        continue
      }
      set early [view_latency [dict get $libraries $corner] min_clock_tree_path]
      set late [view_latency [dict get $libraries $corner] max_clock_tree_path]
      set lane_low [expr { $time + $early }]
      set lane_high [expr { $time + $late }]
      say [format "  lane %-18s pin %6.1f, inside %6.1f to %6.1f, registers %6.1f to %6.1f, %+6.1f from the top mean" \
        [string map {\\ {}} $name] $time $early $late $lane_low $lane_high \
        [expr { ($lane_low + $lane_high) / 2.0 - $mean }]]
      set all_low [expr { min($all_low, $lane_low) }]
      set all_high [expr { max($all_high, $lane_high) }]
    }
    say [format "  every sink of both levels %6.1f to %6.1f, skew %5.1f ps" $all_low $all_high \
      [expr { $all_high - $all_low }]]
    set top_mean($clock,$corner) $mean
  }
}

# Offset between the two trees at the top's registers
foreach corner [lmap scene [sta::scenes] { $scene name }] {
  if { [info exists top_mean(clk,$corner)] && [info exists top_mean(s_axi_aclk,$corner)] } {
    say [format "offset at %s: s_axi_aclk mean minus clk mean %+.1f ps" $corner \
      [expr { $top_mean(s_axi_aclk,$corner) - $top_mean(clk,$corner) }]]
  }
}
close $stream
