# After the placement repair

source $::env(LAYOUT_DIR)/ready_tree.tcl

# Keep the buffer on every port net
# The repairs after the tree took the buffer off tri0_valid and joined its
# port to the logic, which sign-off fails (every switching port needs a
# buffer of its own). Each port net that holds only the port and one buffer
# is marked do-not-touch, so that no later repair changes it.
set kept 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if { $net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$net isDoNotTouch] } {
    continue
  }
  set iterms [$net getITerms]
  if { [llength $iterms] == 1 && [regexp {^BUF} [[[[lindex $iterms 0] getInst] getMaster] getName]] } {
    $net setDoNotTouch 1
    incr kept
  }
}
puts "Ports: $kept port nets with one buffer kept as they are"
