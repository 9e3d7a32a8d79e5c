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

# Early and late latency of a rising clock edge at a pin
proc latency { pin clock corner } {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  foreach line [split $text "\n"] {
    if { [regexp "^\\s*\\($clock \\^\\) r (\\S+):(\\S+)" $line -> early late] } {
      return [list $early $late]
    }
  }
  return ""
}

proc midpoint { times } {
  return [expr { ([lindex $times 0] + [lindex $times 1]) / 2.0 }]
}

source $::env(TOP_LAYOUT_DIR)/lane_view.tcl

proc window { times } {
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr { [tcl::mathop::+ {*}$times] / double([llength $times]) }]
  return [list $low $high $mean]
}

# Top registers and lane pins at each corner
# Two figures are given for both levels: the spread of the midpoints of
# early and late latency, as the lane's own report gives its skew, and the
# window from the earliest early to the latest late latency, which is the
# basis of the lane's view. The lane's midpoints are those of its view.
set libraries [dict create slow $::env(LANE_LIB_SS) fast $::env(LANE_LIB_FF)]
set lanes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend lanes $inst
  }
}
foreach clock [lmap clock [all_clocks] { get_name $clock }] {
  foreach corner [lmap scene [sta::scenes] { $scene name }] {
    set middles {}
    set earlies {}
    set lates {}
    foreach pin [all_registers -rise_clock $clock -clock_pins] {
      if { [get_property [$pin instance] is_macro] } {
        continue
      }
      set times [latency $pin $clock $corner]
      if { $times ne "" } {
        lappend middles [midpoint $times]
        lappend earlies [lindex $times 0]
        lappend lates [lindex $times 1]
      }
    }
    say "$clock at $corner"
    if { [llength $middles] == 0 } {
      say "  no top registers"
      continue
    }
    lassign [window $middles] low high mean
    say [format "  top registers %6d sinks  midpoints %6.1f to %6.1f, mean %6.1f  skew %5.1f ps" \
      [llength $middles] $low $high $mean [expr { $high - $low }]]
    set all_low $low
    set all_high $high
    set window_low [tcl::mathfunc::min {*}$earlies]
    set window_high [tcl::mathfunc::max {*}$lates]
    foreach inst $lanes {
      set name [$inst getName]
      set times [latency [get_pins "$name/clk"] $clock $corner]
      if { $times eq "" } {
        continue
      }
      set early [view_latency [dict get $libraries $corner] min_clock_tree_path]
      set late [view_latency [dict get $libraries $corner] max_clock_tree_path]
      set pin [midpoint $times]
      set lane_low [expr { $pin + $early }]
      set lane_high [expr { $pin + $late }]
      set lane_mean [expr { ($lane_low + $lane_high) / 2.0 }]
      say [format "  lane %-18s pin %6.1f, inside %6.1f to %6.1f, mean %6.1f, %+6.1f from the top mean" \
        [string map {\\ {}} $name] $pin $early $late $lane_mean [expr { $lane_mean - $mean }]]
      set all_low [expr { min($all_low, $lane_mean) }]
      set all_high [expr { max($all_high, $lane_mean) }]
      set window_low [expr { min($window_low, [lindex $times 0] + $early) }]
      set window_high [expr { max($window_high, [lindex $times 1] + $late) }]
    }
    say [format "  both levels, top registers and lane means %6.1f to %6.1f, skew %5.1f ps" $all_low $all_high \
      [expr { $all_high - $all_low }]]
    say [format "  both levels, earliest early to latest late %6.1f to %6.1f, %5.1f ps" $window_low $window_high \
      [expr { $window_high - $window_low }]]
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
