# Scan flop swap

set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster $::env(SCAN_FLOP_MASTER)]
lassign $::env(TIELO_CELL_AND_PORT) tie_cell tie_port
set tie_master [[ord::get_db] findMaster $tie_cell]

# Collect the plain flops before the instance list changes
set flops {}
foreach inst [$block getInsts] {
  if { [string match $::env(PLAIN_FLOP_PATTERN) [[$inst getMaster] getName]] } {
    lappend flops $inst
  }
}

# Replace each flop under its own name
# The scan flop has the same QN output, so the register keeps its polarity.
# Its scan input and enable are tied low by a cell of their own until the
# chains are stitched after the first placement.
set count 0
foreach inst $flops {
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND} } {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }

  set tie [odb::dbInst_create $block $tie_master "scan_tie_$count"]
  set tie_net [odb::dbNet_create $block "scan_tie_$count"]
  [$tie findITerm $tie_port] connect $tie_net
  [$scan_flop findITerm SI] connect $tie_net
  [$scan_flop findITerm SE] connect $tie_net
  incr count
}
puts "Scan: $count flops swapped for $::env(SCAN_FLOP_MASTER), scan pins tied low"
