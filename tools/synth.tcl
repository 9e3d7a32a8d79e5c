# Amla-BVH synthesis

# Read the arguments
set libraries [lassign $argv top file_list sdc out_dir threads]
file mkdir $out_dir $out_dir/reports
puts "synth: $top from $file_list into $out_dir on $threads threads"

# Read the slow-corner libraries
# The first file sets the units (ps, fF), so the memories, whose views are
# in ns and pF, must come last.
foreach library $libraries {
    read_liberty $library
}

# Bar cells
# DFFHQx4 has no scan twin, so flip-flops must map to DFFHQN. Scan
# flip-flops come later, and the fractional sizes are barred as in the
# platform because their pins are hard to reach.
set_dont_use {DFFHQx4_* SDF* *x1p*_ASAP7* *xp*_ASAP7*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# Keep every register as written
# Equivalence is proved register by register, so registers keep their
# names and polarity. Retiming, clock gating and new state codes are off
# by default, and naming them even with -off stops the word-level
# reference from being written.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count $threads

# Read the design
set sources {}
foreach line [split [read [open $file_list]] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} {
        continue
    }
    lappend sources $line
}
read_rtl -top $top -undefined fixed {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# Count port delays from the registers
# The budgets count from the mean clock arrival at the registers. Without a
# given latency the estimate would start inputs earlier and outputs later by
# the depth of the clock tree.
set_clock_latency 0 [all_clocks]

# Keep the lane clock gates
# The wrapper amla_clock_gate names its cell u_cell. Looking the cells up by
# that name keeps the query off the registers, which have no cell yet.
set gates {}
foreach cell [get_cells -hierarchical -quiet *u_cell] {
    if {[string match ICG* [get_property $cell ref_name]]} {
        lappend gates $cell
    }
}
if {[llength $gates]} {
    set_dont_touch $gates
}
puts "synth: keeping [llength $gates] clock gates"

# Synthesize
# The stages guide equivalence checking, and the word-level reference holds
# the RTL as read with the flip-flops of this netlist, for a paired proof.
synthesize -stages $out_dir/stages -words $out_dir/words.v

# Write the netlist and register record
write_netlist -flat $out_dir/$top.v
write_register_record -flat $out_dir/reports/registers.tsv

# Report
report_results > $out_dir/reports/results.txt
report_estimate -path_count 4 > $out_dir/reports/estimate.txt
report_checks -path_count 20 > $out_dir/reports/paths.txt
report_checks -path_count 20 -format end > $out_dir/reports/endpoints.txt
report_cell_usage -flat > $out_dir/reports/cells.txt
report_check_types -max_slew -max_capacitance > $out_dir/reports/electrical.txt
report_memories > $out_dir/reports/memories.txt
report_self_check > $out_dir/reports/self_check.txt
puts "synth: wrote $out_dir/$top.v"
