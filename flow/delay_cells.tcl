# Delay cells for hold repair

# Free the platform's delay cells for hold repair
# The platform bars every cell named like *xp*, which takes in the HB delay
# cells. A delay cell pads as much hold as two or three small buffers, so
# the channels in front of the memories hold far fewer cells. The flow sets
# its list of barred cells again before each repair, so the list is written
# out here without them.
set barred {}
foreach pattern $::env(DONT_USE_CELLS) {
  foreach cell [get_lib_cells -quiet */$pattern] {
    set name [get_name $cell]
    if { ![string match $::env(HOLD_DELAY_CELLS) $name] && $name ni $barred } {
      lappend barred $name
    }
  }
}
set ::env(DONT_USE_CELLS) $barred
unset_dont_use [get_lib_cells */$::env(HOLD_DELAY_CELLS)]
puts "Delay cells: [llength [get_lib_cells */$::env(HOLD_DELAY_CELLS)]] free for hold repair"
