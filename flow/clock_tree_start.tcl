# Before the clock tree

# Estimate clock wires on M5
# The platform's clock value is 51 ohm/um, nearly three times what the
# tree's layers have, which would make the tree builder buffer far too often.
set_wire_rc -clock -layer M5

# Take the memory clock pins off their nets
# The tree builder would put the memories on a macro tree of their own,
# balanced among themselves but not against the registers that drive and
# capture them. clock_tree_done.tcl hangs them on the register tree.
set ::memory_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [[$iterm getMTerm] getName] ni $::env(MACRO_CLOCK_PINS) } {
      continue
    }
    lappend ::memory_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
puts "Memory clocks: [llength $::memory_clock_pins] clock pins taken off their nets"
