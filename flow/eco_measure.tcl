# B0 violations of a routed database

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_MEASURE_ODB)
set ::clock_tree_built 1
read_sdc $::env(ECO_CONSTRAINTS)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_MEASURE_SPEF)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_y1 [expr { [$die yMax] / double($dbu) }]
set north_band $::env(NORTH_PIN_BAND_DEPTH)

# Macro row height
set macro_top 0.0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set macro_top [expr { max($macro_top, [[$inst getBBox] yMax] / double($dbu)) }]
  }
}
set macro_band [expr { $macro_top + $::env(MACRO_CHANNEL) }]

# Region of a pin
proc pin_region { pin } {
  global block dbu die_y1 north_band macro_band
  set inst [[sta::sta_to_db_pin $pin] getInst]
  if { $inst eq "NULL" } {
    return port
  }
  lassign [$inst getLocation] x y
  set y [expr { $y / double($dbu) }]
  if { $y > $die_y1 - $north_band } {
    return north
  } elseif { $y < $macro_band } {
    return macro_row
  }
  return core
}

proc inst_name { pin } {
  set db_pin [sta::sta_to_db_pin $pin]
  set inst [$db_pin getInst]
  if { $inst eq "NULL" } {
    return ""
  }
  return [$inst getName]
}

# Class of a hold miss
proc hold_class { path_end } {
  set end_pin [get_property $path_end endpoint]
  set start_pin [get_property $path_end startpoint]
  set end_name [get_full_name $end_pin]
  set start_name [get_full_name $start_pin]
  if { [get_property $end_pin is_port] || [get_property $start_pin is_port] } {
    if { [string match scan_* $start_name] } {
      return scan_inputs
    }
    return port_nets
  }
  if { [regexp {/SI$} $end_name] } {
    return scan_inputs
  }
  if { [string match *sorter* $start_name] && [string match *sorter* $end_name] } {
    return sorter_flop_to_flop
  }
  return others
}

# Class of a slew miss
proc slew_class { pin } {
  set net [get_nets -of_objects $pin]
  set name [get_full_name $pin]
  set driver_name ""
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set driver_name [get_full_name $driver]
  }
  if { [regexp {^hold[0-9]+/} $driver_name] } {
    return hold_buffers
  }
  if { [llength [get_ports -quiet -of_objects $net]] > 0 } {
    return port_nets
  }
  if { [regexp {/SI$} $name] } {
    return scan_inputs
  }
  if { [string match *sorter* $name] && [string match *sorter* $driver_name] } {
    return sorter_flop_to_flop
  }
  return others
}

# Count hold misses by class and region
set mode $::env(SIGNOFF_MODE)
set lines {}
foreach corner $::env(CORNERS) {
  set counts [dict create]
  set worst 1e9
  set ends [find_timing_paths -path_delay min -scene $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  foreach path_end $ends {
    set slack [get_property $path_end slack]
    set worst [expr { min($worst, $slack) }]
    dict incr counts "[hold_class $path_end] [pin_region [get_property $path_end endpoint]]"
  }
  set least [lindex [find_timing_paths -path_delay min -scene $corner -group_path_count 1 -endpoint_path_count 1] 0]
  set most [lindex [find_timing_paths -path_delay max -scene $corner -group_path_count 1 -endpoint_path_count 1] 0]
  if { $least eq "" || $most eq "" } {
    utl::error FLW 611 "eco_measure: no timed path at $corner"
  }
  lappend lines [format "hold %s %s endpoints %d worst hold %.1f setup %.1f" $mode $corner [llength $ends] \
    [get_property $least slack] [get_property $most slack]]
  dict for {key count} $counts {
    lappend lines "  hold $mode $corner $key $count"
  }
}

# Count slew misses by class and region
# The violator report lists each pin once, at its worst corner.
with_output_to_variable text { report_check_types -max_slew -violators -digits 1 }
set counts [dict create]
set total 0
set worst ""
foreach line [split $text "\n"] {
  if { [regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> name limit slew slack] } {
    set pin [get_pins -quiet $name]
    if { $pin eq "" } {
      set pin [get_ports $name]
    }
    incr total
    if { $worst eq "" || $slew > $worst } {
      set worst $slew
    }
    dict incr counts "[slew_class $pin] [pin_region $pin]"
  } elseif { [regexp {VIOLATED} $line] } {
    error "eco_measure: unparsed slew line: $line"
  }
}
with_output_to_variable text { report_check_types -max_slew -digits 1 }
if { ![regexp {\n(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)} $text -> name limit slew slack] } {
  utl::error FLW 612 "eco_measure: no slew check reported"
}
lappend lines "slew $mode pins $total worst $slew at $name"
dict for {key count} $counts {
  lappend lines "  slew $mode $key $count"
}

foreach line $lines {
  puts $line
}
