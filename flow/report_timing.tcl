# Stage timing report

# The caller names the stage in report_stage and has the parasitics set.
set report $::env(REPORTS_DIR)/${report_stage}_timing.txt
set stream [open $report w]
puts $stream "stage $report_stage"
close $stream

# Worst slack and total negative slack
report_worst_slack -max -digits 1 >> $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report

# Worst ends at the slow corner for setup and at the fast corner for hold
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -format end -digits 1 >> $report
report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 \
  -format end -digits 1 >> $report
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/${report_stage}_paths.txt
report_checks -path_delay min -corner fast -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 >> $::env(REPORTS_DIR)/${report_stage}_paths.txt

# Slew, load and fanout limits
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 \
  > $::env(REPORTS_DIR)/${report_stage}_limits.txt

# Clock skew
report_clock_skew -digits 1 >> $report
report_clock_skew -hold -digits 1 >> $report
report_clock_latency -digits 1 >> $report

# Cell flavours and area
set counts [dict create LVT 0 SLVT 0]
set total 0
set area 0.0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]
       || [string match DECAP* [$master getName]] || [string match FILLER* [$master getName]] } {
    continue
  }
  incr total
  set area [expr { $area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [string match *_ASAP7_75t_SL [$master getName]] } {
    dict incr counts SLVT
  } else {
    dict incr counts LVT
  }
}
set stream [open $report a]
puts $stream [format "cells %d, area %.1f um2, SLVT %.1f %%" $total $area \
  [expr { 100.0 * [dict get $counts SLVT] / $total }]]
close $stream
puts "Report: [exec cat $report | grep -E {^(stage|worst|tns|cells)}]"
