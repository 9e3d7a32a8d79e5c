# Lane clock gates among their registers

# Move each clock gate to the middle of the registers it drives
# The placer sees no clock nets, so it pulls a gate only by its enable and
# its test enable, which put both lane gates at the scan_en pin. Its enable
# register goes beside it, so that the enable stays short.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach gate [[ord::get_db_block] getInsts] {
  if { ![string match ICG* [[$gate getMaster] getName]] } {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if { [$iterm isInputSignal] } {
      set box [[$iterm getInst] getBBox]
      set sum_x [expr { $sum_x + ([$box xMin] + [$box xMax]) / 2.0 }]
      set sum_y [expr { $sum_y + ([$box yMin] + [$box yMax]) / 2.0 }]
      incr count
    }
  }
  if { $count == 0 } {
    continue
  }
  set x [expr { round($sum_x / $count) }]
  set y [expr { round($sum_y / $count) }]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED

  foreach iterm [[[$gate findITerm ENA] getNet] getITerms] {
    set driver [$iterm getInst]
    if { [$iterm isOutputSignal] && [[$driver getMaster] isSequential] } {
      $driver setLocation [expr { $x + [[$gate getMaster] getWidth] }] $y
      $driver setPlacementStatus PLACED
    }
  }
  puts [format "Clock gates: %s at %.1f %.1f among %d registers" [$gate getName] \
    [expr { $x / double($dbu) }] [expr { $y / double($dbu) }] $count]
}
