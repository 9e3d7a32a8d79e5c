# Slack of every endpoint and port

set mode [expr { [info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "" }]
if { $mode ni {func shift} } {
  error "unit_slack.tcl: SIGNOFF_MODE must be func or shift, not '$mode'"
}
set corner $::env(UNIT_SLACK_CORNER)
set layout $::env(UNIT_SLACK_LAYOUT)
set spef $::env(UNIT_SLACK_SPEF)
puts "unit_slack: $mode at $corner, $layout"

# Read the libraries of this corner
foreach library $::env(UNIT_SLACK_LIBERTY) {
  read_liberty $library
}

# Read the routed layout
# A DEF needs the LEF views, a database holds them.
if { [file extension $layout] eq ".def" } {
  foreach lef $::env(UNIT_SLACK_LEFS) {
    read_lef $lef
  }
  read_def $layout
} else {
  read_db $layout
}

# Apply the timer settings
if { [info exists ::env(UNIT_SLACK_SETTINGS)] && $::env(UNIT_SLACK_SETTINGS) ne "" } {
  source $::env(UNIT_SLACK_SETTINGS)
}

# Read the parasitics and the constraints
# The constraints put the port budgets at the mean clock arrival of the
# built tree, so the parasitics must be read before them. They are read
# again afterwards, because the timer keeps each net's reduced model from
# that arrival query and would not see the port loads otherwise.
# A placed database has no parasitics yet, so they are estimated from the
# placement with the platform's wire resistance and capacitance.
proc read_parasitics {spef} {
  if { $spef eq "placement" } {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
  } else {
    read_spef $spef
  }
}

# Before the tree the clock nets are single nets to every register, so a
# placed layout keeps ideal clocks.
set placed [expr { $spef eq "placement" }]
set ::clock_tree_built [expr { !$placed }]
read_parasitics $spef
source $::env(UNIT_SLACK_SDC)
if { !$placed } {
  set_propagated_clock [all_clocks]
}
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1
read_parasitics $spef

set stream [open $::env(UNIT_SLACK_OUT) w]
puts $stream [join [list session $mode $corner $layout $spef] \t]

# Say whether the constraints loaded the sign-off helper
puts $stream [join [list helper [expr { [llength [info commands at_mean_arrival]] ? "loaded" : "absent" }]] \t]

# Write the worst path to each endpoint
# One path per endpoint and path group, so an endpoint that two clocks
# capture is listed once for each.
set paths 0
foreach side {max min} {
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
    set slack [format %.3f [sta::time_sta_ui [$end slack]]]
    set start [get_property $end startpoint]
    puts $stream [join [list path $side [$end check_role] $slack [get_full_name [$end pin]] [get_full_name $start]] \t]
    incr paths
  }
}
puts "unit_slack: $paths worst paths"

# Write the slack of every endpoint
# The timer also lists unloaded outputs, such as spare memory data bits, as
# endpoints. They carry no timing check and are left out. Endpoints without
# a constrained path read INF.
set endpoints 0
foreach pin [sta::endpoints] {
  set checked [$pin is_top_level_port]
  foreach vertex [$pin vertices] {
    set edges [$vertex in_edge_iterator]
    while { [$edges has_next] } {
      if { [sta::timing_role_is_check [[$edges next] role]] } {
        set checked 1
      }
    }
    $edges finish
  }
  if { !$checked } {
    continue
  }
  puts $stream [join [list endpoint [get_full_name $pin] [get_property $pin slack_max] [get_property $pin slack_min]] \t]
  incr endpoints
}
puts "unit_slack: $endpoints endpoints"

# Write the worst path from every input port
set starts 0
foreach port [all_inputs] {
  foreach side {max min} {
    foreach end [sta::find_timing_paths -from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
      set slack [format %.3f [sta::time_sta_ui [$end slack]]]
      puts $stream [join [list start $side [$end check_role] $slack [get_full_name [$end pin]] [get_full_name $port]] \t]
      set started([get_full_name $port],$side) 1
      incr starts
    }
  }
}
puts "unit_slack: $starts worst paths from inputs"

# Write the slack of every signal port
# An input that starts no path, because it is unread or held by case
# analysis, is written as untimed. OpenROAD gives such a port a finite slack.
set ports 0
foreach port [get_ports *] {
  set direction [get_property $port direction]
  if { $direction ni {input output} } {
    continue
  }
  set name [get_full_name $port]
  set slacks [list [get_property $port slack_max] [get_property $port slack_min]]
  if { $direction eq "input" } {
    set slacks [lmap side {max min} slack $slacks { expr { [info exists started($name,$side)] ? $slack : "INF" } }]
  }
  puts $stream [join [list port $name $direction {*}$slacks] \t]
  incr ports
}
puts "unit_slack: $ports ports"

# List the memories
set macros 0
foreach cell [get_cells *] {
  if { [[[sta::sta_to_db_inst $cell] getMaster] isBlock] } {
    puts $stream [join [list macro [get_full_name $cell]] \t]
    incr macros
  }
}

# Write the worst slack of the design
foreach side {max min} {
  puts $stream [join [list worst $side [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd $side]]]] \t]
}
puts $stream [join [list end $paths $endpoints $ports $starts $macros] \t]
close $stream
puts "unit_slack: $mode at $corner written to $::env(UNIT_SLACK_OUT)"
