# SLVT ahead of the memory inputs

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# Plant an SLVT gate ahead of one memory input where asked
if { [info exists ::env(MEMORY_INPUT_FAULT)] } {
  set planted ""
  foreach memory [$block getInsts] {
    if { $planted ne "" || ![[$memory getMaster] isBlock] } {
      continue
    }
    foreach iterm [$memory getITerms] {
      set net [$iterm getNet]
      if { $planted ne "" || ![$iterm isInputSignal] || $net eq "NULL" || [$net getFirstOutput] eq "NULL" } {
        continue
      }
      set gate [[$net getFirstOutput] getInst]
      set name [regsub {_L$} [[$gate getMaster] getName] _SL]
      set twin [[ord::get_db] findMaster $name]
      if { ![regexp {^hold[0-9]+$} [$gate getName]] && ![[$gate getMaster] isSequential] && $twin ne "NULL" } {
        $gate setDoNotTouch 0
        $gate swapMaster $twin
        set planted [$gate getName]
      }
    }
  }
  puts "Memory inputs: planted $name at $planted"
}

set ::env(MEMORY_INPUT_MODE) check
source $::env(G6_LAYOUT_DIR)/memory_inputs.tcl
puts "Memory inputs: no SLVT gate ahead of a memory input"
