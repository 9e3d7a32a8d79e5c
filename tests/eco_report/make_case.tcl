# Faulty B0 layouts for the ECO report's self-test

# Read A0
# ECO_CASE names the fault, ECO_CASE_INPUT the A0 database and
# ECO_CASE_OUTPUT the faulty copy. The two cases that add cells take their
# count from ECO_CASE_COUNT and their master from ECO_CASE_MASTER.
read_db $::env(ECO_CASE_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set case $::env(ECO_CASE)

proc on_clock_net { inst } {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] eq "CLOCK" } {
      return 1
    }
  }
  return 0
}

proc first_instance { pattern clock } {
  global block
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if { [string match $pattern $master] && ![string match hold* [$inst getName]] && [on_clock_net $inst] == $clock } {
      return $inst
    }
  }
  error "no instance of $pattern"
}

proc shift { inst dx dy } {
  lassign [$inst getLocation] x y
  $inst setLocation [expr { $x + $dx }] [expr { $y + $dy }]
  puts "case: [$inst getName] ([[$inst getMaster] getName]) moved by $dx, $dy database units"
}

proc add_cells { prefix first count } {
  global block
  set master [[ord::get_db] findMaster $::env(ECO_CASE_MASTER)]
  set core [$block getCoreArea]
  for { set index $first } { $index < $first + $count } { incr index } {
    set inst [odb::dbInst_create $block $master $prefix$index]
    $inst setLocation [$core xMin] [$core yMin]
    $inst setPlacementStatus PLACED
  }
  puts "case: $count cells of [$master getName] added, named $prefix$first to $prefix[expr { $first + $count - 1 }]"
}

# Apply the fault
switch $case {
  flop_moved {
    # Move one flip-flop by 1 um, less than the move allowed for other cells
    shift [first_instance SDFH* 1] $dbu 0
  }
  buffer_moved {
    shift [first_instance BUFx2_* 0] [expr { 3 * $dbu }] 0
  }
  pin_moved {
    # Shift one signal pin by 1 um along its edge
    set die [$block getDieArea]
    foreach bterm [$block getBTerms] {
      if { [$bterm getSigType] eq "SIGNAL" && [llength [$bterm getBPins]] == 1 } {
        break
      }
    }
    set bpin [lindex [$bterm getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    set layer [$box getTechLayer]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    if { $x0 == [$die xMin] || $x1 == [$die xMax] } {
      lassign [list 0 $dbu] dx dy
    } else {
      lassign [list $dbu 0] dx dy
    }
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer [expr { $x0 + $dx }] [expr { $y0 + $dy }] [expr { $x1 + $dx }] [expr { $y1 + $dy }]
    $bpin setPlacementStatus $status
    puts "case: pin [$bterm getName] moved by $dx, $dy database units"
  }
  added_cells {
    add_cells eco_dummy_ 0 $::env(ECO_CASE_COUNT)
  }
  hold_buffers {
    # Number the new hold buffers after the last one of A0
    set last 0
    foreach inst [$block getInsts] {
      if { [regexp {^hold([0-9]+)$} [$inst getName] -> index] && $index > $last } {
        set last $index
      }
    }
    add_cells hold [expr { $last + 1 }] $::env(ECO_CASE_COUNT)
  }
  default {
    error "unknown case $case"
  }
}

# Write the faulty copy
write_db $::env(ECO_CASE_OUTPUT)
puts "case: $case written to $::env(ECO_CASE_OUTPUT)"
