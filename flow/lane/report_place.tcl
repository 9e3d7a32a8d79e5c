# Placed lane report

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement
set reports $::env(REPORTS_DIR)

# Write the placed design for the checks and the picture
write_def $::env(RESULTS_DIR)/3_place.def

# Setup at the slow corner and hold at the fast one
report_worst_slack -max -digits 1 > $reports/3_place_setup.txt
report_tns -digits 1 >> $reports/3_place_setup.txt
report_worst_slack -min -digits 1 >> $reports/3_place_setup.txt
report_tns -min -digits 1 >> $reports/3_place_setup.txt
report_checks -path_delay max -corner slow -group_path_count 30 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/3_place_paths.txt
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 >> $reports/3_place_paths.txt

# Setup by where paths start
# The layout constraints leave scan_en free, while the functional mode holds
# it at 0, so its paths are reported apart from the functional ones.
set functional_inputs {}
foreach port [all_inputs -no_clocks] {
  if { ![string match scan_* [get_name $port]] } {
    lappend functional_inputs $port
  }
}
foreach {title starts} [list "registers" [all_registers -clock_pins] "functional inputs" $functional_inputs \
                          "scan enable" [get_ports scan_en]] {
  puts $title
  report_checks -path_delay max -corner slow -from $starts -group_path_count 1 -format end -digits 1
  set stream [open $reports/3_place_setup.txt a]
  puts $stream "paths from $title"
  close $stream
  report_checks -path_delay max -corner slow -from $starts -group_path_count 1 -format end -digits 1 \
    >> $reports/3_place_setup.txt
}

# Setup at each output group
set stream [open $reports/3_place_setup.txt a]
puts $stream "paths to the outputs"
close $stream
report_checks -path_delay max -corner slow -to [all_outputs] -group_path_count 10 -endpoint_path_count 1 \
  -format end -digits 1 >> $reports/3_place_setup.txt

# Gaps in the constraints
check_setup -verbose > $reports/3_place_check_setup.txt
check_setup

# Slew, load and fanout limits
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 \
  > $reports/3_place_limits.txt

# Cell flavours and area
set counts [dict create LVT 0 SLVT 0 other 0]
set total 0
set area 0.0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [string match TAPCELL* [$master getName]] } {
    continue
  }
  incr total
  set area [expr { $area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  switch -glob [$master getName] {
    *_ASAP7_75t_L { dict incr counts LVT }
    *_ASAP7_75t_SL { dict incr counts SLVT }
    default { dict incr counts other }
  }
}
set core [[ord::get_db_block] getCoreArea]
set core_area [expr { double([$core dx]) * [$core dy] / $dbu / $dbu }]
set stream [open $reports/3_place_cells.txt w]
dict for {flavour count} $counts {
  set line [format "%-6s %6d cells, %5.1f %%" $flavour $count [expr { 100.0 * $count / $total }]]
  puts "Cells: $line"
  puts $stream $line
}
set line [format "cells %d, area %.1f um2 over a core of %.1f um2" $total $area $core_area]
puts "Cells: $line"
puts $stream $line
close $stream

# Congestion after a trial global route with the flow's layer adjustments
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -verbose -congestion_report_file $reports/3_place_congestion.rpt
