# Internal latency of the lane's tree from its timing view
# The view gives the earliest path from the clock pin to a lane register,
# with the early derate, and the latest, with the late one, against the
# slew at the pin. The value at the table's middle index stands for the
# pin's slew, which the top's tree keeps well inside the table.
proc view_latency { liberty kind } {
  set handle [open $liberty]
  set text [read $handle]
  close $handle
  set start [string first {pin("clk")} $text]
  set at [string first "timing_type : $kind;" $text $start]
  if { $start < 0 || $at < 0 } {
    error "lane view: no $kind at clk in $liberty"
  }
  set values [string first "values(" $text $at]
  set close [string first ")" $text $values]
  set numbers [split [string map {\" "" \\ "" "\n" ""} [string range $text [expr { $values + 7 }] [expr { $close - 1 }]]] ","]
  set numbers [lmap number $numbers { string trim $number }]
  return [lindex $numbers [expr { [llength $numbers] / 2 }]]
}
