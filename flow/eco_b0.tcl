# B0 repair on the routed A0 database

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_0_a0.odb
source $::env(LAYER_PARASITICS_FILE)

# Read the B0 constraints on the built tree
# Without SIGNOFF_MODE they leave scan_en free, so the repair sees the
# functional and the shift paths at once.
set ::clock_tree_built 1
read_sdc $::env(ECO_CONSTRAINTS)
set_propagated_clock [all_clocks]

# Time the A0 wires
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_0_a0.spef
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Bar the platform's barred cells, except the delay cells
foreach pattern $::env(DONT_USE_CELLS) {
  set_dont_use [get_lib_cells -quiet */$pattern]
}
unset_dont_use [get_lib_cells */$::env(HOLD_DELAY_CELLS)]

# Hold the clock tree, the memories and the registers
# Every net that the tree builder marked as clock is held with its driver
# and its loads. Registers and memories keep their masters.
set clock_nets 0
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  incr clock_nets
  set_dont_touch [get_nets [$net getName]]
  foreach iterm [$net getITerms] {
    set_dont_touch [get_cells [[$iterm getInst] getName]]
  }
}
if { $clock_nets == 0 } {
  utl::error FLW 601 "ECO: no clock nets in the A0 database"
}
set held 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master isSequential] } {
    set_dont_touch [get_cells [$inst getName]]
    incr held
  }
}
puts "ECO: $clock_nets clock nets and $held registers and memories held"

# Hold the hold buffers
# A stronger size would give up the delay that each was placed for, so a
# slow net behind one is buffered instead.
set hold_buffers 0
foreach inst [$block getInsts] {
  if { [regexp {^hold[0-9]+$} [$inst getName]] } {
    set_dont_touch [get_cells [$inst getName]]
    incr hold_buffers
  }
}
puts "ECO: $hold_buffers hold buffers held"

# Record the A0 cells
remove_fillers
set a0_cells [dict create]
foreach inst [$block getInsts] {
  dict set a0_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
}
puts "ECO: [dict size $a0_cells] A0 cells without fill"

# Lock the held cells' sites for the repair, where asked
# The repair shifts the neighbours of the buffers it places. With
# ECO_LOCK_HELD set, every held register, memory, clock-tree cell and hold
# buffer keeps its site, and only other logic may shift.
if { [info exists ::env(ECO_LOCK_HELD)] && $::env(ECO_LOCK_HELD) } {
  set locked 0
  foreach inst [$block getInsts] {
    if { [$inst isDoNotTouch] && [$inst getPlacementStatus] ne "FIRM" } {
      $inst setPlacementStatus LOCKED
      incr locked
    }
  }
  puts "ECO: $locked held cells locked for the repair"
}

# Open the routes for change
source $::env(FASTROUTE_TCL)
set_global_routing_layer_adjustment M5-M7 0.15
global_route -start_incremental

# Repair transitions, then hold
# A second round of each mends what the first hold repair's cells broke.
foreach round {1 2} {
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -hold_missed_only -skip_pin_swap -skip_gate_cloning
}

# Find the new and resized cells
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $a0_cells $name] } {
    lappend changed $inst
  } elseif { [lindex [dict get $a0_cells $name] 0] ne [[$inst getMaster] getName] } {
    lappend changed $inst
  }
}
puts "ECO: [llength $changed] cells added or resized"

# Legalize the changed cells alone
# Every other cell is locked, so only the new and resized cells take
# sites, each within 2 um of where the repair put it.
set places [dict create]
foreach inst $changed {
  dict set places [$inst getName] [$inst getLocation]
}
foreach inst [$block getInsts] {
  if { ![dict exists $places [$inst getName]] && [$inst getPlacementStatus] ne "FIRM" } {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement -max_displacement 2
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $a0_cells $name] && [$inst getPlacementStatus] eq "LOCKED" } {
    $inst setPlacementStatus [lindex [dict get $a0_cells $name] 1]
  }
}

# Report the legalization moves
set largest 0.0
foreach inst $changed {
  lassign [dict get $places [$inst getName]] x0 y0
  lassign [$inst getLocation] x1 y1
  set distance [expr { hypot($x1 - $x0, $y1 - $y0) / $dbu }]
  set largest [expr { max($largest, $distance) }]
}
puts [format "ECO: largest legalization move %.3f um" $largest]

# Reroute every net of a changed cell
set nets [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [dict size $nets] nets to reroute"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/6_0_eco_congestion.rpt

# Route the changed nets
set_propagated_clock [all_clocks]
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1

# Fill the rows again
filler_placement $::env(FILL_CELLS)
global_connect

# Write the repaired database
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
