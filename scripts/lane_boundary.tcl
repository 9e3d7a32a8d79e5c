# Lane boundary paths

# Read the libraries
foreach library $::env(BOUNDARY_LIBERTY) {
    read_liberty $library
}
set work $::env(BOUNDARY_WORK)
set limits {-unconstrained -group_path_count 100000 -endpoint_path_count 1 -format json}

# Group pins or ports by port name, without instance and bit
proc by_port {objects} {
    set groups [dict create]
    foreach object $objects {
        set name [regsub {\[[0-9]+\]$} [lindex [split [get_full_name $object] /] end] ""]
        dict lappend groups $name $object
    }
    return $groups
}

# Trace the lane alone, or the top with the lanes as boxes
# The two run apart, because a lane module once read would stand in for
# the box in the top.
if {$::env(BOUNDARY_STEP) eq "lane"} {
    read_verilog $::env(BOUNDARY_LANE)
    link_design amla_lane
    set inputs {}
    foreach port [all_inputs] {
        if {[get_name $port] ne "clk"} {
            lappend inputs $port
        }
    }
    puts "lane-boundary: lane with [llength $inputs] input bits and [llength [all_outputs]] output bits"

    # Report each input's paths to lane outputs, and its slowest path
    dict for {name ports} [by_port $inputs] {
        report_checks -from $ports -to [all_outputs] {*}$limits > $work/lane_through_$name.json
        report_checks -from $ports -unconstrained -group_path_count 1 -format json > $work/lane_input_$name.json
    }

    # Report each output's slowest path
    dict for {name ports} [by_port [all_outputs]] {
        report_checks -to $ports -unconstrained -group_path_count 1 -format json > $work/lane_output_$name.json
    }
} else {
    # Lane inputs are checked against clk and lane outputs launched by it
    read_liberty $::env(BOUNDARY_BOX)
    read_verilog $::env(BOUNDARY_TOP)
    link_design amla_bvh
    set lanes [get_cells -filter "ref_name == amla_lane" *]
    set lane_inputs {}
    set lane_outputs {}
    foreach lane $lanes {
        foreach pin [get_pins -of_objects $lane] {
            if {[get_property $pin direction] eq "input"} {
                if {[get_property $pin lib_pin_name] ne "clk"} {
                    lappend lane_inputs $pin
                }
            } else {
                lappend lane_outputs $pin
            }
        }
    }
    puts "lane-boundary: top with [llength $lanes] lanes, [llength $lane_inputs] lane input and\
        [llength $lane_outputs] lane output pins"

    # Report each lane output's paths back into a lane, and its slowest path
    dict for {name pins} [by_port $lane_outputs] {
        report_checks -through $pins -to $lane_inputs {*}$limits > $work/top_return_$name.json
        report_checks -through $pins -unconstrained -group_path_count 1 -format json > $work/top_output_$name.json
    }

    # Report each lane input's slowest path
    dict for {name pins} [by_port $lane_inputs] {
        report_checks -to $pins -unconstrained -group_path_count 1 -format json > $work/top_input_$name.json
    }

    # Report the lane inputs that node_ready reaches
    report_checks -from [get_ports node_ready] -to $lane_inputs {*}$limits > $work/node_ready.json
}
