# Fast cells behind the ready input

# Cells in the fan-out of a net up to the registers
proc fan_out_cells { net } {
  set seen [dict create]
  set nets [list $net]
  while { [llength $nets] > 0 } {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if { ![$iterm isInputSignal] || [dict exists $seen $inst]
           || [$master isSequential] || [$master isBlock] } {
        continue
      }
      dict set seen $inst 1
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return [dict keys $seen]
}

# Swap the cells between each fast port and its registers to SLVT
# node_ready has 374 ps to reach the load enables of the node output stage
# through a tree of about 1,100 loads, which misses in LVT. The plan gives
# this tree SLVT within the block's 25% share, and the cells keep their
# footprint.
set block [ord::get_db_block]
foreach port $::env(FAST_CONE_PORTS) {
  set cells [fan_out_cells [[$block findBTerm $port] getNet]]
  set swapped 0
  foreach inst $cells {
    set name [[$inst getMaster] getName]
    if { [string match *_ASAP7_75t_L $name] } {
      set twin [[ord::get_db] findMaster [string range $name 0 end-1]SL]
      if { $twin ne "NULL" } {
        $inst swapMaster $twin
        incr swapped
      }
    }
  }
  puts "Cone: $swapped of [llength $cells] cells behind $port swapped to SLVT"
}
