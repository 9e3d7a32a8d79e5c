# Lane boundary synthesis

# Read the arguments
# PARAMETERS holds NAME=VALUE words for the top, BOXES the modules kept as
# black boxes. Both may be empty.
set libraries [lassign $argv top file_list out_dir threads parameters boxes]
file mkdir $out_dir
puts "boundary-synth: $top from $file_list into $out_dir, boxes {$boxes}, parameters {$parameters}"

# Read the slow-corner libraries
foreach library $libraries {
    read_liberty $library
}

# Bar cells and keep registers as in the block's synthesis
set_dont_use {DFFHQx4_* SDF* *x1p*_ASAP7* *xp*_ASAP7*}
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
set options {}
foreach parameter $parameters {
    lappend options -parameter $parameter
}
foreach box $boxes {
    lappend options -blackbox $box
}
read_rtl -top $top -undefined fixed {*}$options {*}$sources

# Build for area
# Only the structure between registers is looked at, so no constraints are
# read and the low effort serves.
synthesize -effort low
write_netlist -flat $out_dir/$top.v
report_results > $out_dir/results.txt
puts "boundary-synth: wrote $out_dir/$top.v"
