# After the top clock tree

# Hang each lane's clock pin on the net above its own leaf buffer
# The tree balances the lanes by their views at the slow corner, but on
# the routed wires the lanes came out 12.5 ps (SS) and 23.1 ps (FF) later
# than the top's registers, because the lane's tree gains less from FF to SS
# than the top's and the estimate of the top's tree runs long. One buffer
# less in front of each lane moves it about a buffer's delay earlier at
# both corners.
set block [ord::get_db_block]
set lanes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend lanes $inst
  }
}
foreach inst $lanes {
  set pin [$inst findITerm clk]
  set leaf_net [$pin getNet]
  set leaf ""
  foreach iterm [$leaf_net getITerms] {
    if { [$iterm isOutputSignal] } {
      set leaf [$iterm getInst]
    }
  }
  if { $leaf eq "" || [llength [$leaf_net getITerms]] != 2 || ![regexp {^BUF} [[$leaf getMaster] getName]] } {
    utl::warn FLW 741 "Lane clocks: [$inst getName] has no leaf buffer of its own, left as built"
    continue
  }
  set parent [[$leaf findITerm A] getNet]
  $pin connect $parent
  odb::dbInst_destroy $leaf
  odb::dbNet_destroy $leaf_net
  puts "Lane clocks: [$inst getName] on [$parent getName], its leaf buffer removed"
}

source $::env(LAYOUT_DIR)/clock_tree_done.tcl
