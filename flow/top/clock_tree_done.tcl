# After the top clock tree

# Delay the top's own registers behind the lanes
# The tree balances each lane by its view's insertion delay on estimated
# wires. Flat, on the routed wires of top-9, the lanes' registers came out
# 17.0 ps (SS) and 25.5 ps (FF) after the top's own, mean against mean, so
# the spread over both levels was 32.0 and 38.6 ps. One buffer in front of
# every branch that leaves the lanes' clock path delays the top's registers
# by a buffer's delay at both corners (about 27 and 16 ps), which leaves the
# lanes' registers inside the top's spread at SS and close to it at FF.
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
  insert_buffer -buffer_cell $::env(TOP_REGISTER_DELAY_BUFFER) -load_pins $loads \
    -buffer_name clk_top_delay -net_name clk_top_delay
  set delayed [$first getNet]
  $delayed setSigType CLOCK
  incr count
  puts "Lane clocks: [llength $loads] loads of $name moved to [$delayed getName] behind a $::env(TOP_REGISTER_DELAY_BUFFER)"
}
if { $count == 0 } {
  utl::error FLW 742 "Lane clocks: no branch leaves the lanes' clock path"
}

source $::env(LAYOUT_DIR)/clock_tree_done.tcl
