# Clock skew and insertion delay

source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr { [info exists ::env(CLOCK_REPORT_STAGE)] ? $::env(CLOCK_REPORT_STAGE) : "6_final" }]
set run [expr { [info exists ::env(LAYOUT_RUN)] && $::env(LAYOUT_RUN) ne "" ? $::env(LAYOUT_RUN) : "unnamed" }]
load_design $stage.odb $stage.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Name the run and the database
set database $::env(RESULTS_DIR)/$stage.odb
set digest [string range [lindex [exec sha256sum $database] 0] 0 11]
set report $::env(REPORTS_DIR)/${stage}_clocks.txt
set stream [open $report w]
proc say { line } {
  global stream
  puts $line
  puts $stream $line
}
say "run $run, database $database, sha256 $digest"

# Extract the routed wires, or estimate them on a placement
set routed 0
foreach net [$block getNets] {
  if { [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL" } {
    set routed 1
    break
  }
}
if { $routed } {
  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
  say "parasitics extracted from the routed wires"
} else {
  estimate_parasitics -placement
  say "parasitics estimated from the placement"
}

# Sinks behind the lane clock gates
proc repeater_output { inst } {
  if { ![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]] } {
    return "NULL"
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

set gated {}
foreach gate [$block getInsts] {
  if { ![string match ICG* [[$gate getMaster] getName]] } {
    continue
  }
  set nets [list [[$gate findITerm GCLK] getNet]]
  while { [llength $nets] > 0 } {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set output [repeater_output [$iterm getInst]]
      if { $output ne "NULL" } {
        lappend nets $output
      } else {
        dict set gated [string map {\\ {}} [[$iterm getInst] getName]] [$gate getName]
      }
    }
  }
}

# Masters of the memories
set macro_masters {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macro_masters [[$inst getMaster] getName]
  }
}

# Latency of a rising clock edge at a pin, midway between early and late
proc latency { pin clock corner } {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  foreach line [split $text "\n"] {
    if { [regexp "^\\s*\\($clock \\^\\) r (\\S+):(\\S+)" $line -> early late] } {
      return [expr { ($early + $late) / 2.0 }]
    }
  }
  return ""
}

proc summary { title times } {
  if { [llength $times] == 0 } {
    return [format "%-34s no sinks" $title]
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr { [tcl::mathop::+ {*}$times] / double([llength $times]) }]
  return [format "%-34s %6d sinks  insertion %6.1f to %6.1f, mean %6.1f  skew %5.1f ps" \
    $title [llength $times] $low $high $mean [expr { $high - $low }]]
}

# Insertion delay and skew of each clock at each corner
# Memory clock pins are reported apart, since their insertion counts
# against the registers that drive and capture them.
set corners [lmap scene [sta::scenes] { $scene name }]
foreach clock [lmap clock [all_clocks] { get_name $clock }] {
  foreach corner $corners {
    set registers {}
    set behind_gate {}
    set memories {}
    foreach pin [all_registers -rise_clock $clock -clock_pins] {
      set inst [$pin instance]
      if { [get_property $inst ref_name] in $macro_masters } {
        continue
      }
      set time [latency $pin $clock $corner]
      if { $time eq "" } {
        continue
      }
      lappend registers $time
      if { [dict exists $gated [get_full_name $inst]] } {
        lappend behind_gate $time
      }
    }
    foreach inst [$block getInsts] {
      if { ![[$inst getMaster] isBlock] } {
        continue
      }
      foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        if { $name ni $::env(MACRO_CLOCK_PINS) || [$iterm getNet] eq "NULL" } {
          continue
        }
        set time [latency [get_pins "[$inst getName]/$name"] $clock $corner]
        if { $time ne "" } {
          lappend memories [list [string map {\\ {}} [$inst getName]] $name $time]
        }
      }
    }
    say "$clock at $corner"
    say "  [summary registers $registers]"
    if { [llength $behind_gate] > 0 } {
      say "  [summary {registers behind the lane gate} $behind_gate]"
    }
    set mean($clock,$corner) [expr { [llength $registers] ? [tcl::mathop::+ {*}$registers] / double([llength $registers]) : 0.0 }]
    foreach memory $memories {
      lassign $memory name pin time
      say [format "  memory %-60s %-5s %6.1f ps, %+6.1f from the mean" $name $pin $time \
        [expr { $time - $mean($clock,$corner) }]]
    }
  }
}

# Offset between the two trees
foreach corner $corners {
  if { [info exists mean(clk,$corner)] && [info exists mean(s_axi_aclk,$corner)] } {
    say [format "offset at %s: s_axi_aclk mean minus clk mean %+.1f ps" $corner \
      [expr { $mean(s_axi_aclk,$corner) - $mean(clk,$corner) }]]
  }
}

# Skew between registers joined by a path, as the timer sees it
with_output_to_variable setup_skew { report_clock_skew -digits 1 }
with_output_to_variable hold_skew { report_clock_skew -hold -digits 1 }
say $setup_skew
say $hold_skew
close $stream
