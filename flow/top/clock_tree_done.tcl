# After the top clock tree

# Delay the top's own registers behind the lanes
# The tree balances each lane by its view's insertion delay on estimated
# wires. Flat, on the routed wires of top-9, the lanes' registers came out
# 17.0 ps (SS) and 25.5 ps (FF) after the top's own, mean against mean, so
# the spread over both levels was 32.0 and 38.6 ps. The buffers of
# TOP_REGISTER_DELAY_BUFFER, in series in front of every branch that leaves
# the lanes' clock path, delay the top's registers alike at both corners,
# which leaves the lanes' registers inside the top's spread at SS and close
# to it at FF.
set block [ord::get_db_block]
set lane_pins {}
set path_nets {}
set path_insts {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set pin [$inst findITerm clk]
  lappend lane_pins [$inst getName]/clk
  set net [$pin getNet]
  while { $net ne "NULL" && [lsearch -exact $path_nets [$net getName]] < 0 } {
    lappend path_nets [$net getName]
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" } {
      break
    }
    lappend path_insts [$driver getName]
    set net [[$driver findITerm A] getNet]
  }
}

set count 0
if { [llength $::env(TOP_REGISTER_DELAY_BUFFER)] == 0 } {
  set path_nets {}
  set count -1
  puts "Lane clocks: no delay buffer in front of the top's registers"
}
foreach name $path_nets {
  set loads {}
  foreach iterm [[$block findNet $name] getITerms] {
    set load [[$iterm getInst] getName]
    if { ![$iterm isInputSignal] || [lsearch -exact $path_insts $load] >= 0
         || [lsearch -exact $lane_pins $load/[[$iterm getMTerm] getName]] >= 0 } {
      continue
    }
    lappend loads [get_pins $load/[[$iterm getMTerm] getName]]
    set first $iterm
  }
  if { [llength $loads] == 0 } {
    continue
  }
  foreach cell $::env(TOP_REGISTER_DELAY_BUFFER) {
    insert_buffer -buffer_cell $cell -load_pins $loads -buffer_name clk_top_delay -net_name clk_top_delay
    set delayed [$first getNet]
    $delayed setSigType CLOCK
  }
  incr count
  puts "Lane clocks: [llength $loads] loads of $name moved to [$delayed getName] behind $::env(TOP_REGISTER_DELAY_BUFFER)"
}
if { $count == 0 } {
  utl::error FLW 742 "Lane clocks: no branch leaves the lanes' clock path"
}


# The rest of the core flow's after-tree script, with the register clock
# balanced over both levels. The core flow's script balances it against the
# top's registers alone, which at the top are 2,043 of about 31,000 clock
# sinks: on the routed wires of top-11 the register block's mean came out
# 18.3 ps (SS) after the top's registers and 27.4 ps (SS) after every sink
# of both levels, against the plan's 15 ps. The top has no memories of its
# own, so the core flow's memory step has nothing to do here and is left out.
proc clock_output { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Mean latency of a rising clock at the top's own registers, and their count
proc top_latency { clock corner } {
  set sum 0.0
  set count 0
  foreach pin [all_registers -rise_clock $clock -clock_pins] {
    if { [get_property [$pin instance] is_macro] } {
      continue
    }
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if { [regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late] } {
      set sum [expr { $sum + ($early + $late) / 2.0 }]
      incr count
    }
  }
  if { $count == 0 } {
    utl::error FLW 743 "Clock balance: no top register on $clock"
  }
  return [list [expr { $sum / $count }] $count]
}

# Mean latency of a rising clock over both levels at one corner
# Each lane counts with its registers, at its pin's arrival plus the middle
# of its view's clock tree path, as the top's clock report counts it.
proc both_level_latency { clock corner liberty registers lane_pins } {
  lassign [top_latency $clock $corner] sum count
  set sum [expr { $sum * $count }]
  set middle [expr { ([view_latency $liberty min_clock_tree_path] + [view_latency $liberty max_clock_tree_path]) / 2.0 }]
  foreach pin $lane_pins {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 [get_pins $pin]]
    if { ![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late] } {
      utl::error FLW 744 "Clock balance: no arrival of $clock at $pin"
    }
    set sum [expr { $sum + $registers * (($early + $late) / 2.0 + $middle) }]
    incr count $registers
  }
  return [expr { $sum / $count }]
}
source $::env(TOP_LAYOUT_DIR)/lane_view.tcl

# Delay the register clock to meet the core clock over both levels
# Crossings between the clocks get one core cycle, so the register block's
# short tree is delayed at its root by buffers beside its pin until its mean
# insertion at the slow corner is within half a buffer of the core clock's
# mean over every register of both levels.
set lane_registers $::env(LANE_REGISTERS)
if { ![string is integer -strict $lane_registers] || $lane_registers <= 0 } {
  utl::error FLW 745 "Clock balance: no register count of the lane ($lane_registers)"
}
set dbu [$block getDbUnitsPerMicron]
estimate_parasitics -placement
set core_mean [both_level_latency clk slow $::env(LANE_LIB_SS) $lane_registers $lane_pins]
set top_mean [lindex [top_latency clk slow] 0]
puts [format "Clock balance: clk mean %.1f ps over both levels (%d registers a lane), %.1f ps at the top's registers" \
  $core_mean $lane_registers $top_mean]
set root_port [$block findBTerm $::env(DELAYED_CLOCK_PORT)]
set root_net [$root_port getNet]
set port_box [$root_port getBBox]
set core [$block getCoreArea]
set delay_x [expr { ([$core xMin] + 2 * $dbu) / double($dbu) }]
set delay_y [expr { ([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu }]
set count 0
set mean [lindex [top_latency [$root_port getName] slow] 0]
set step 0.0
while { $core_mean - $mean > $step / 2.0 && $count < 20 } {
  insert_buffer -buffer_cell $::env(CLOCK_DELAY_BUFFER) -net [$root_net getName] \
    -location [list $delay_x $delay_y] -buffer_name [$root_port getName]_delay \
    -net_name [$root_port getName]_delay
  foreach iterm [$root_net getITerms] {
    [clock_output [$iterm getInst]] setSigType CLOCK
  }
  estimate_parasitics -placement
  set last $mean
  set mean [lindex [top_latency [$root_port getName] slow] 0]
  set step [expr { $mean - $last }]
  incr count
}
puts [format "Clock balance: %d buffers on %s, mean %.1f ps against %.1f ps of clk over both levels at the slow corner" \
  $count [$root_port getName] $mean $core_mean]
set core_fast [both_level_latency clk fast $::env(LANE_LIB_FF) $lane_registers $lane_pins]
set mean_fast [lindex [top_latency [$root_port getName] fast] 0]
puts [format "Clock balance: at the fast corner %s mean %.1f ps against %.1f ps of clk over both levels" \
  [$root_port getName] $mean_fast $core_fast]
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
