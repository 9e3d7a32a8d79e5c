# Last gates before the memory inputs

# Find the gate that drives each memory input through its hold buffers
# The hold repair names its buffers hold<N>. The gate ahead of them sets
# the short path that the buffers pad, and an SLVT gate there is faster at
# the fast corner, so it needs more padding than it saves at SS.
set block [ord::get_db_block]
set gates [dict create]
foreach memory [$block getInsts] {
  if { ![[$memory getMaster] isBlock] } {
    continue
  }
  foreach iterm [$memory getITerms] {
    set net [$iterm getNet]
    if { ![$iterm isInputSignal] || $net eq "NULL" || [[$iterm getMTerm] getName] in $::env(MACRO_CLOCK_PINS) } {
      continue
    }
    set gate ""
    while { $net ne "NULL" } {
      set driver [$net getFirstOutput]
      if { $driver eq "NULL" } {
        break
      }
      set gate [$driver getInst]
      if { ![regexp {^hold[0-9]+$} [$gate getName]] } {
        break
      }
      set net "NULL"
      foreach input [$gate getITerms] {
        if { [$input isInputSignal] && [$input getNet] ne "NULL" } {
          set net [$input getNet]
        }
      }
    }
    if { $gate ne "" && ![[$gate getMaster] isBlock] && ![[$gate getMaster] isSequential] } {
      dict set gates [$gate getName] $gate
    }
  }
}

# Count the SLVT gates among them
set fast {}
dict for {name gate} $gates {
  if { [string match *_ASAP7_75t_SL [[$gate getMaster] getName]] } {
    lappend fast $gate
  }
}
puts "Memory inputs: [dict size $gates] last gates, [llength $fast] of them SLVT"

# Swap the SLVT gates for their LVT twins and hold every last gate
# Holding them keeps the later repairs from choosing SLVT there again,
# while they may still buffer the nets behind them.
if { $::env(MEMORY_INPUT_MODE) eq "fix" } {
  foreach gate $fast {
    set name [regsub {_SL$} [[$gate getMaster] getName] "_$::env(MEMORY_INPUT_LIBRARY)"]
    set twin [[ord::get_db] findMaster $name]
    if { $twin eq "NULL" } {
      utl::error FLW 711 "Memory inputs: no $name for [$gate getName]"
    }
    $gate swapMaster $twin
  }
  dict for {name gate} $gates {
    $gate setDoNotTouch 1
  }
  puts "Memory inputs: [llength $fast] gates swapped to LVT, [dict size $gates] held"
} elseif { [llength $fast] > 0 } {
  foreach gate [lrange $fast 0 9] {
    puts "Memory inputs: [$gate getName] is [[$gate getMaster] getName]"
  }
  utl::error FLW 712 "Memory inputs: [llength $fast] SLVT gates ahead of memory inputs"
}
