# Last repair on the routed database

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_0_route.odb
source $::env(LAYER_PARASITICS_FILE)

# Read the constraints on the built tree
# Without SIGNOFF_MODE they leave scan_en free, so the repair sees the
# functional and the shift paths at once.
set ::clock_tree_built 1
read_sdc $::env(ECO_CONSTRAINTS)
set_propagated_clock [all_clocks]

# Time the extracted wires
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_0_route.spef
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Bar the platform's barred cells, except the delay cells
foreach pattern $::env(DONT_USE_CELLS) {
  set_dont_use [get_lib_cells -quiet */$pattern]
}
unset_dont_use [get_lib_cells */$::env(HOLD_DELAY_CELLS)]

# Count what is left to repair
# Hold counts against the margin that the repair aims at.
proc misses { } {
  set slew [sta::max_slew_violation_count]
  set hold 0
  foreach corner $::env(CORNERS) {
    incr hold [llength [find_timing_paths -path_delay min -scene $corner -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max [expr { $::env(ECO_HOLD_MARGIN) - 0.001 }]]]
  }
  return [list $slew $hold]
}
lassign [misses] slew_misses hold_misses
puts "ECO: $slew_misses slew violations and $hold_misses hold endpoints under $::env(ECO_HOLD_MARGIN) ps before the repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

if { $slew_misses == 0 && $hold_misses == 0 } {

  # Leave the routed database as it is
  puts "ECO: nothing to repair"

} else {

  # Hold the clock tree, the memories and the registers
  # Every net that the tree builder marked as clock is held with its driver
  # and its loads. Registers and memories keep their masters.
  foreach net [$block getNets] {
    if { [$net getSigType] ne "CLOCK" } {
      continue
    }
    set_dont_touch [get_nets [$net getName]]
    foreach iterm [$net getITerms] {
      set_dont_touch [get_cells [[$iterm getInst] getName]]
    }
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [$master isSequential] } {
      set_dont_touch [get_cells [$inst getName]]
    }
  }

  # Hold the hold buffers
  # A stronger size would give up the delay that each was placed for, so a
  # slow net behind one is buffered instead.
  foreach inst [$block getInsts] {
    if { [regexp {^hold[0-9]+$} [$inst getName]] } {
      set_dont_touch [get_cells [$inst getName]]
    }
  }

  # Keep SLVT off the memory inputs
  set ::env(MEMORY_INPUT_MODE) fix
  source $::env(G6_LAYOUT_DIR)/memory_inputs.tcl

  # Record the routed cells
  remove_fillers
  set routed_cells [dict create]
  foreach inst [$block getInsts] {
    dict set routed_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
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
    if { ![dict exists $routed_cells $name]
         || [lindex [dict get $routed_cells $name] 0] ne [[$inst getMaster] getName] } {
      lappend changed $inst
    }
  }
  puts "ECO: [llength $changed] cells added or resized"

  # Legalize the changed cells alone
  # Every other cell is locked, so only the new and resized cells take
  # sites, each within 2 um of where the repair put it.
  foreach inst [$block getInsts] {
    if { [lsearch -exact $changed $inst] < 0 && [$inst getPlacementStatus] ne "FIRM" } {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement -max_displacement 2
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $routed_cells $name] && [$inst getPlacementStatus] eq "LOCKED" } {
      $inst setPlacementStatus [lindex [dict get $routed_cells $name] 1]
    }
  }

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
  set_propagated_clock [all_clocks]
  detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1

  # Fill the rows again
  filler_placement $::env(FILL_CELLS)
  global_connect

  # Check the memory inputs after the repair
  set ::env(MEMORY_INPUT_MODE) check
  source $::env(G6_LAYOUT_DIR)/memory_inputs.tcl
}

# Write the repaired database
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
