# Flat timing over both levels

set mode $::env(SIGNOFF_MODE)
set corner $::env(LEVELS_CORNER)
set view [expr { $::env(LEVELS_LANE_NETLIST) eq "" }]
set report $::env(LEVELS_REPORT)
set stream [open $report w]
proc say { line } {
  global stream
  puts "levels: $line"
  puts $stream $line
  flush $stream
}

proc input { path } {
  if { ![file readable $path] } {
    say "FAIL missing input $path"
    exit 1
  }
  say "read $path sha256 [string range [lindex [exec sha256sum $path] 0] 0 11]"
}

# Read the libraries of one corner
foreach lib $::env(LEVELS_LIBERTY) {
  input $lib
  read_liberty $lib
}

# Read and link both levels
# With no lane netlist the lane is timed by its view, as the top's own flow
# and sign-off time it.
if { $view } {
  input $::env(LEVELS_LANE_LIB)
  read_liberty $::env(LEVELS_LANE_LIB)
} else {
  input $::env(LEVELS_LANE_NETLIST)
  read_verilog $::env(LEVELS_LANE_NETLIST)
}
input $::env(LEVELS_TOP_NETLIST)
read_verilog $::env(LEVELS_TOP_NETLIST)
link_design amla_bvh
say "mode $mode, corner $corner, lane [expr { $view ? {by its view} : {flat} }]"

set lanes {}
foreach lane [get_cells -filter "ref_name == amla_lane" *] {
  lappend lanes [get_full_name $lane]
}
if { [llength $lanes] != 2 } {
  say "FAIL expected two lane instances, found [llength $lanes]"
  exit 1
}

# Read the parasitics and constraints
input $::env(LEVELS_TOP_SPEF)
read_spef $::env(LEVELS_TOP_SPEF)
if { !$view } {
  input $::env(LEVELS_LANE_SPEF)
  foreach lane $lanes {
    read_spef -path $lane $::env(LEVELS_LANE_SPEF)
  }
}

# Read the constraints on the built tree
# The port budgets stand on a register at the mean clock arrival, which the
# constraints find on the propagated clock once the tree is marked built.
# Flat, that mean counts the lanes' registers too.
set ::clock_tree_built 1
input $::env(LEVELS_SDC)
read_sdc $::env(LEVELS_SDC)
set_propagated_clock [all_clocks]

# Restore the lane's memory derate, which the top's constraints leave to the lane
if { !$view } {
  set memories [get_lib_cells -quiet {*/fakeregfile_32x46 */fakeregfile_64x64 */fakeregfile_128x64 */fakeram_256x64 */fakeram7_256x32}]
  set_timing_derate -early 0.90 -cell_delay $memories
  set_timing_derate -late 1.10 -cell_delay $memories
}

# Count the nets without parasitics
with_output_to_variable text { report_parasitic_annotation }
foreach row [split $text "\n"] {
  if { [string trim $row] ne "" } { say "annotation: [string trim $row]" }
}

# Worst slack of a group of paths
proc worst { kind args } {
  set paths [find_timing_paths -path_delay $kind -group_path_count 1 -endpoint_path_count 1 {*}$args]
  if { [llength $paths] == 0 } {
    return [list "" "none" "none"]
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  return [list $slack $start $end]
}

proc line { label kind result } {
  lassign $result slack start end
  if { $slack eq "" } {
    say [format "%-28s %-5s none" $label $kind]
  } else {
    say [format "%-28s %-5s %8.1f ps  %s -> %s" $label $kind $slack $start $end]
  }
  return $slack
}

# Whole design
set failed 0
set figures {}
foreach kind {max min} {
  set slack [line "whole design" $kind [worst $kind]]
  if { $slack eq "" } {
    say "FAIL no path timed"
    set failed 1
  } elseif { $slack < 0 } {
    set failed 1
  }
  dict set figures whole_$kind $slack
}

# Paths across each lane's boundary
# Flat, they start or end at one of the lane's registers and leave or enter
# it. By its view, they end at a lane input or start at the lane's clock.
foreach lane $lanes {
  if { $view } {
    set into [list -to [get_pins -filter "direction == input" $lane/*]]
    set out_of [list -from [get_pins $lane/clk]]
  } else {
    set inside [all_registers -cells]
    set own {}
    set other {}
    foreach cell $inside {
      if { [string first "$lane/" [get_full_name $cell]] == 0 } {
        lappend own $cell
      } else {
        lappend other $cell
      }
    }
    set into [list -from [concat $other [all_inputs]] -to $own]
    set out_of [list -from $own -to [concat $other [all_outputs]]]
  }
  foreach kind {max min} {
    set best ""
    foreach direction {into out_of} {
      set slack [line "$lane [string map {_ { }} $direction]" $kind [worst $kind {*}[set $direction]]]
      if { $slack ne "" && ($best eq "" || $slack < $best) } {
        set best $slack
      }
    }
    if { $best ne "" && $best < 0 } {
      set failed 1
    }
    if { ![dict exists $figures boundary_$kind] || ($best ne "" && $best < [dict get $figures boundary_$kind]) } {
      dict set figures boundary_$kind $best
    }
  }
}

# Clock insertion over every register clock pin
# Memories' clock pins count as sinks too. Each pin's arrival is the mean of
# its early and late arrival, as the top's clock report takes it.
proc arrival { pin clock } {
  with_output_to_variable text { report_arrival -digits 3 $pin }
  foreach row [split $text "\n"] {
    if { [regexp "^\\s*\\($clock \\^\\) r (\\S+):(\\S+)" $row -> early late] } {
      return [expr { ($early + $late) / 2.0 }]
    }
  }
  return ""
}

foreach clock {clk s_axi_aclk} {
  set times {}
  set unread 0
  set groups [dict create]
  foreach pin [all_registers -rise_clock $clock -clock_pins] {
    set time [arrival $pin $clock]
    if { $time eq "" } {
      incr unread
      continue
    }
    lappend times $time
    set name [get_full_name $pin]
    set group top
    foreach lane $lanes {
      if { [string first "$lane/" $name] == 0 } {
        set group $lane
      }
    }
    dict lappend groups $group $time
  }

  # Give each level's own spread
  # The lanes and the top's own registers are balanced by different trees,
  # so their offsets and own spreads are listed apart.
  foreach group [lsort [dict keys $groups]] {
    set part [lsort -real [dict get $groups $group]]
    set count [llength $part]
    set part_mean [expr { [tcl::mathop::+ {*}$part] / double($count) }]
    say [format "group %s %s %d sinks  insertion %.1f to %.1f ps, mean %.1f ps, 1st to 99th percentile %.1f to %.1f ps" \
      $clock $group $count [lindex $part 0] [lindex $part end] $part_mean \
      [lindex $part [expr { int(0.01 * $count) }]] [lindex $part [expr { int(0.99 * $count) }]]]
  }
  if { [llength $times] == 0 || $unread > 0 } {
    say "FAIL $clock: [llength $times] sinks read, $unread without an arrival"
    set failed 1
    continue
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr { [tcl::mathop::+ {*}$times] / double([llength $times]) }]
  say [format "clock %-10s %6d sinks  insertion %6.1f to %6.1f ps, mean %6.1f ps, skew %5.1f ps" \
    $clock [llength $times] $low $high $mean [expr { $high - $low }]]
  dict set figures ${clock}_skew [expr { $high - $low }]
  dict set figures ${clock}_mean $mean
}

foreach {name value} $figures {
  say [format "figure %s %s" $name $value]
}
close $stream
exit $failed
