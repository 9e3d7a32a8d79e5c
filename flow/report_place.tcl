# Placed design report

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement
set reports $::env(REPORTS_DIR)

# Write the placed design for the checks and the picture
write_def $::env(RESULTS_DIR)/3_place.def

# Setup at the slow corner
report_worst_slack -max -digits 1 > $reports/3_place_setup.txt
report_tns -digits 1 >> $reports/3_place_setup.txt
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -corner slow -group_path_count 30 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/3_place_paths.txt

# Setup by where paths start
# The layout constraints leave scan_en free, while the functional mode holds
# it at 0, so its paths are reported apart from the functional ones.
set functional_inputs [get_ports {tri0_* tri1_* node_ready rst_n s_axi_* scan_in*}]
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

# Gaps in the constraints
check_setup -verbose > $reports/3_place_check_setup.txt
check_setup

# Slew, load and fanout limits
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 \
  > $reports/3_place_limits.txt

# Cell flavours
set counts [dict create LVT 0 SLVT 0 other 0]
set total 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [string match TAPCELL* [$master getName]] } {
    continue
  }
  incr total
  switch -glob [$master getName] {
    *_ASAP7_75t_L { dict incr counts LVT }
    *_ASAP7_75t_SL { dict incr counts SLVT }
    default { dict incr counts other }
  }
}
set stream [open $reports/3_place_cells.txt w]
dict for {flavour count} $counts {
  set line [format "%-6s %6d cells, %5.1f %%" $flavour $count [expr { 100.0 * $count / $total }]]
  puts "Cells: $line"
  puts $stream $line
}
close $stream

# Clock gates
set gates 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    incr gates
  }
}
puts "Clock gates: $gates"

# Congestion after a trial global route with the flow's layer adjustments
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -verbose -congestion_report_file $reports/3_place_congestion.rpt
