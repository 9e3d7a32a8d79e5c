# Top scan chain stitching

# The lanes' chains reach their scan pins through the netlist. Here the
# top's own flops get one chain for each clock domain, on the scan pins
# that TOP_SCAN_CHAINS names for it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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
        set next [$iterm getNet]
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
  dict lappend domains $root($clock_net) $inst
}
foreach domain [dict keys $domains] {
  if { ![dict exists $::env(TOP_SCAN_CHAINS) $domain] } {
    utl::error FLW 731 "Scan: no chain for the [llength [dict get $domains $domain]] flops on '$domain'"
  }
}

# Order a domain's flops in a serpentine of horizontal strips from the south
proc serpentine { flops strip } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set rows {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    dict lappend rows [expr { int($y / double($dbu) / $strip) }] [list $inst $x]
  }
  set ordered {}
  set east 1
  foreach key [lsort -integer [dict keys $rows]] {
    set row [lsort -integer -index 1 [dict get $rows $key]]
    if { !$east } {
      set row [lreverse $row]
    }
    lappend ordered {*}[lmap entry $row { lindex $entry 0 }]
    set east [expr { !$east }]
  }
  return $ordered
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
    utl::error FLW 732 "Scan: no port $port"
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
# chain of odd length delivers its input inverted. The RTL ties the top's
# scan outputs low, so each tie cell goes.
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
set enables {}
dict for {domain index} $::env(TOP_SCAN_CHAINS) {
  if { ![dict exists $domains $domain] } {
    utl::error FLW 733 "Scan: no flops on '$domain' for chain $index"
  }
  set flops [serpentine [dict get $domains $domain] $::env(TOP_SCAN_STRIP)]
  set in_net [port_net "scan_in\[$index\]"]
  foreach iterm [$in_net getITerms] {
    if { [$iterm isInputSignal] } {
      utl::error FLW 734 "Scan: scan_in\[$index\] already drives [[$iterm getInst] getName]"
    }
  }
  set previous $in_net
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
}
close $report

# Hang the scan enables on the port
set scan_enable [port_net scan_en]
foreach iterm $enables {
  $iterm connect $scan_enable
}
puts "Scan: [llength $enables] scan enables on the scan_en port"
