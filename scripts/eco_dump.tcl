# Layout dump for the ECO report

# Read the design
# ECO_DUMP_INPUT is a database or a DEF. A DEF needs the technology and cell
# views in ECO_DUMP_LEFS. ECO_DUMP_OUTPUT names the dump to write.
set input $::env(ECO_DUMP_INPUT)
set output $::env(ECO_DUMP_OUTPUT)
if { [file extension $input] eq ".def" } {
  foreach lef $::env(ECO_DUMP_LEFS) {
    read_lef $lef
  }
  read_def $input
} else {
  read_db $input
}
set block [ord::get_db_block]
if { $block eq "NULL" } {
  error "ECO dump: $input holds no design"
}
set dbu [$block getDbUnitsPerMicron]

# Quote a field that holds a comma or a quote
proc field { text } {
  if { [string first , $text] < 0 && [string first \" $text] < 0 } {
    return $text
  }
  return "\"[string map {\" \"\"} $text]\""
}

proc row { stream fields } {
  puts $stream [join [lmap text $fields { field $text }] ,]
}

proc rect { box } {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Sort a master into the report's classes
# Fill, decap and tap cells go by the same name patterns as the hold buffer
# report, so that both count the same cells. A register is any standard
# cell with a clock pin, which covers flip-flops, latches and clock gates.
proc master_kind { master } {
  set name [$master getName]
  if { [$master isBlock] } {
    return macro
  }
  if { [string match TAPCELL* $name] || [$master getType] eq "CORE_WELLTAP" } {
    return tap
  }
  if { [string match DECAP* $name] } {
    return decap
  }
  if { [$master isFiller] || [string match FILLER* $name] } {
    return fill
  }
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] eq "CLOCK" } {
      return register
    }
  }
  return logic
}

# Write the header and the outline
set temporary $output.partial
set stream [open $temporary w]
set digest [lindex [exec sha256sum $input] 0]
row $stream [list format eco-dump 1]
row $stream [list design [$block getName]]
row $stream [list source $input $digest]
row $stream [list dbu $dbu]
row $stream [concat die [rect [$block getDieArea]]]
row $stream [concat core [rect [$block getCoreArea]]]

# Write every instance
# An instance belongs to the clock tree when any of its signal pins is on a
# net of clock type, at its input or at its output.
set kinds [dict create]
row $stream {columns instance name master kind clock x y orient status width height outputs}
set instances 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if { ![dict exists $kinds $master_name] } {
    dict set kinds $master_name [master_kind $master]
  }
  set clock 0
  set outputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    if { [$net getSigType] eq "CLOCK" } {
      set clock 1
    }
    if { [$iterm isOutputSignal] } {
      lappend outputs "[[$iterm getMTerm] getName]=[$net getName]"
    }
  }
  if { [llength $outputs] == 0 } {
    set outputs -
  }
  lassign [$inst getLocation] x y
  row $stream [list instance [$inst getName] $master_name [dict get $kinds $master_name] $clock \
    $x $y [$inst getOrient] [$inst getPlacementStatus] [$master getWidth] [$master getHeight] \
    [join $outputs " "]]
  incr instances
}
puts "ECO dump: $instances instances"

# Write every pin shape
row $stream {columns pin name layer status x0 y0 x1 y1}
set shapes 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if { [llength $bpins] == 0 } {
    row $stream [list pin $name - UNPLACED - - - -]
    incr shapes
  }
  foreach bpin $bpins {
    foreach box [$bpin getBoxes] {
      row $stream [concat [list pin $name [[$box getTechLayer] getName] [$bpin getPlacementStatus]] [rect $box]]
      incr shapes
    }
  }
}
puts "ECO dump: [llength [$block getBTerms]] pins, $shapes shapes"

# Close with the counts
# The report refuses a dump without this line, so a run that stops early
# never passes as a short design.
row $stream [list end $instances $shapes]
close $stream
file rename -force $temporary $output
puts "ECO dump: written to $output"
