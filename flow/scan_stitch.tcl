# Scan chain stitching

set block [ord::get_db_block]

# Clock port that a clock pin traces back to
proc clock_root { net } {
  while { 1 } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" } {
      return ""
    }
    set next ""
    foreach iterm [$driver getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
        set pin [[$iterm getMTerm] getName]
        if { $pin eq "CLK" || $next eq "" } {
          set next [$iterm getNet]
        }
      }
    }
    if { $next eq "" } {
      return ""
    }
    set net $next
  }
}

# Group the scan flops by clock domain
set domains {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne $::env(SCAN_FLOP_MASTER) } {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if { ![info exists root($clock_net)] } {
    set root($clock_net) [clock_root $clock_net]
  }
  if { $root($clock_net) eq "" } {
    utl::error FLW 521 "Scan: no clock port behind [$inst getName]"
  }
  dict lappend domains $root($clock_net) $inst
}

# Share the chains out so that the longest chain is as short as it can be
set chain_count $::env(SCAN_CHAINS)
set chains_of {}
dict for {domain flops} $domains {
  dict set chains_of $domain 1
}
while { [tcl::mathop::+ {*}[dict values $chains_of]] < $chain_count } {
  set longest ""
  dict for {domain flops} $domains {
    set length [expr { double([llength $flops]) / [dict get $chains_of $domain] }]
    if { $longest eq "" || $length > $longest_length } {
      set longest $domain
      set longest_length $length
    }
  }
  dict incr chains_of $longest
}

# Location of an instance in microns
proc location_of { inst } {
  lassign [$inst getLocation] x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]]
}

# Find the edge that holds the scan ports
# A block with its scan ports east of its middle runs its chains the other
# way round.
set port_x 0.0
set port_count 0
foreach bterm [$block getBTerms] {
  if { [string match "scan_in*" [$bterm getName]] || [string match "scan_out*" [$bterm getName]] } {
    set box [$bterm getBBox]
    set port_x [expr { $port_x + ([$box xMin] + [$box xMax]) / 2.0 }]
    incr port_count
  }
}
set die [$block getDieArea]
set ports_east [expr { $port_count > 0 && $port_x / $port_count > ([$die xMin] + [$die xMax]) / 2.0 }]
puts "Scan: ports on the [expr { $ports_east ? "east" : "west" }] edge"

# Order each domain's flops into bands from north to south
# Each chain runs away from its ports along the lower half of its band and
# back along the upper half, so that it starts and ends near its ports.
set chains {}
dict for {domain flops} $domains {
  set located [lsort -real -decreasing -index 2 [lmap inst $flops { list $inst {*}[location_of $inst] }]]
  set count [dict get $chains_of $domain]
  set total [llength $located]
  for { set band 0 } { $band < $count } { incr band } {
    set first [expr { $band * $total / $count }]
    set last [expr { ($band + 1) * $total / $count - 1 }]
    set members [lrange $located $first $last]
    set middle [expr { [llength $members] / 2 }]
    if { $ports_east } {
      set upper [lsort -real -index 1 [lrange $members 0 [expr { $middle - 1 }]]]
      set lower [lsort -real -decreasing -index 1 [lrange $members $middle end]]
    } else {
      set upper [lsort -real -decreasing -index 1 [lrange $members 0 [expr { $middle - 1 }]]]
      set lower [lsort -real -index 1 [lrange $members $middle end]]
    }
    lappend chains [list $domain [lmap entry [concat $lower $upper] { lindex $entry 0 }]]
  }
}

# Net on an instance's pin, made if the pin has none
proc net_of { iterm name } {
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Net on a port, made if the port has none
proc port_net { port } {
  set bterm [[ord::get_db_block] findBTerm $port]
  if { $bterm eq "NULL" } {
    utl::error FLW 522 "Scan: no port $port"
  }
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] $port]
    $bterm connect $net
  }
  return $net
}

# Stitch each chain from its scan input to its scan output
# The scan flop has only QN, so every stage inverts the shifted data, and a
# chain of odd length delivers its input inverted.
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
set enables {}
set index 0
foreach chain $chains {
  lassign $chain domain flops
  set previous [port_net "scan_in\[$index\]"]
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    lappend enables [$inst findITerm SE]
    set previous [net_of [$inst findITerm QN] "[$inst getName]_scan_out"]
  }

  set out_port [$block findBTerm "scan_out\[$index\]"]
  set old_net [$out_port getNet]
  if { $old_net ne "NULL" } {
    $out_port disconnect
    set drivers [$old_net getITerms]
    if { [llength $drivers] == 1 } {
      set driver [[lindex $drivers 0] getInst]
      if { [string match TIE* [[$driver getMaster] getName]] } {
        odb::dbInst_destroy $driver
        set drivers {}
      }
    }
    if { [llength $drivers] == 0 && [llength [$old_net getBTerms]] == 0 } {
      odb::dbNet_destroy $old_net
    }
  }
  $out_port connect $previous

  set length [llength $flops]
  set inverting [expr { $length % 2 == 1 ? "inverting" : "not inverting" }]
  puts [format "Scan: chain %2d on %-10s %5d flops, %s" $index $domain $length $inverting]
  puts $report "chain $index $domain $length $inverting"
  foreach inst $flops {
    puts $report "  [$inst getName]"
  }
  incr index
}
close $report

# Hang the scan enables on the port
# The repair after placement builds their tree from the port.
set scan_enable [port_net scan_en]
foreach iterm $enables {
  $iterm connect $scan_enable
}
puts "Scan: [llength $enables] scan enables on the scan_en port"
