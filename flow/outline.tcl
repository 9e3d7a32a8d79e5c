# Outline from the scan netlist

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_master [[ord::get_db] findMaster $::env(SCAN_FLOP_MASTER)]

proc master_area_um2 { master } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
}

# Sum cells and macros, every plain flop at the scan flop's size
set cell_area 0.0
set macro_area 0.0
set flop_count 0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + [master_area_um2 $master] }]
    incr macro_count
    continue
  }
  if { [string match $::env(PLAIN_FLOP_PATTERN) [$master getName]] } {
    set master $scan_master
    incr flop_count
  }
  set cell_area [expr { $cell_area + [master_area_um2 $master] }]
}

# Size the die unless the outline is frozen
# The die is 2.5:1 and the core lies a margin inside it, so the die width W
# solves (W - 2m)(W / 2.5 - 2m) = core area. The core then snaps to whole
# rows and sites, which leaves it slightly wider than 2.5:1.
set row_height 0.27
set site_width 0.054
set utilization [expr { $::env(OUTLINE_UTILIZATION) / 100.0 }]
set aspect $::env(OUTLINE_ASPECT)
set margin $::env(OUTLINE_MARGIN)
set frozen [expr { [env_var_exists_and_non_empty DIE_AREA] && [env_var_exists_and_non_empty CORE_AREA] }]
if { !$frozen } {
  set target_area [expr { ($cell_area + $macro_area) / $utilization }]
  set a [expr { 1.0 / $aspect }]
  set b [expr { -2.0 * $margin * (1.0 + 1.0 / $aspect) }]
  set c [expr { 4.0 * $margin * $margin - $target_area }]
  set die_width [expr { (-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a) }]
  set core_height [expr { round(($die_width / $aspect - 2 * $margin) / $row_height) * $row_height }]
  set core_width [expr { round($target_area / $core_height / $site_width) * $site_width }]
  set die_width [expr { $core_width + 2 * $margin }]
  set die_height [expr { $core_height + 2 * $margin }]
  set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
  set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
    [expr { $margin + $core_width }] [expr { $margin + $core_height }]]
}

# Report the outline
lassign $::env(DIE_AREA) die_x0 die_y0 die_x1 die_y1
lassign $::env(CORE_AREA) core_x0 core_y0 core_x1 core_y1
set die_width [expr { $die_x1 - $die_x0 }]
set die_height [expr { $die_y1 - $die_y0 }]
set core_width [expr { $core_x1 - $core_x0 }]
set core_height [expr { $core_y1 - $core_y0 }]
set core_area [expr { $core_width * $core_height }]
set report [list \
  [format "outline %s" [expr { $frozen ? "frozen" : "sized from the netlist" }]] \
  [format "flops counted as %s: %d" $::env(SCAN_FLOP_MASTER) $flop_count] \
  [format "cell area: %.1f um2" $cell_area] \
  [format "macro area: %.1f um2 in %d macros" $macro_area $macro_count] \
  [format "die: %.3f x %.3f um, %.1f um2" $die_width $die_height [expr { $die_width * $die_height }]] \
  [format "core: %.3f x %.3f um, %.1f um2" $core_width $core_height $core_area] \
  [format "aspect: die %.3f, core %.3f" [expr { $die_width / $die_height }] [expr { $core_width / $core_height }]] \
  [format "utilization: %.2f %%" [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]]]
file mkdir $::env(REPORTS_DIR)
set stream [open $::env(REPORTS_DIR)/2_outline.txt w]
foreach line $report {
  puts "Outline: $line"
  puts $stream $line
}
close $stream
