# Amla-BVH lane constraints

# Choose the mode
# Sign-off names func or shift. Synthesis and layout read the functional
# clock with scan_en left free, so that the shift paths get hold repair.
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode layout
}
if {$mode ni {func shift layout}} {
    error "amla_lane.sdc: unknown mode $mode"
}

# Core clock
# The lane is closed under the B0 rules from the start.
set core_period [expr {$mode eq "shift" ? 10000 : 714}]
create_clock -name clk -period $core_period -waveform [list 0 [expr {$core_period / 2}]] [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Hold the scan enable
if {$mode eq "func"} {
    # Functional mode never shifts, so scan_en is held low.
    set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
    # Shift mode never captures, so scan_en is held high.
    set_case_analysis 1 [get_ports scan_en]
}

# Drive and load the ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Derate cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the memories
# Their Liberty views are typical only, so they carry twice the derate.
set memories [get_lib_cells {*/fakeregfile_32x46 */fakeregfile_64x64 */fakeregfile_128x64 */fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# Find the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

proc budget_inputs {clock delay ports args} {
    set_input_delay {*}$clock -max $delay {*}$args $ports
    set_input_delay {*}$clock -min 0 {*}$args $ports
}

proc budget_outputs {clock delay ports args} {
    set_output_delay {*}$clock -max $delay {*}$args $ports
    set_output_delay {*}$clock -min 0 {*}$args $ports
}

# Group the ports
set triangle_inputs [get_ports {tri_valid tri_last tri_tag[*] tri_id[*] tri_data[*]}]
set triangle_outputs [get_ports {tri_ready tri_room[*]}]
set claim_inputs [get_ports claim_busy]
set armed_inputs [get_ports descriptor_armed]
set descriptor_inputs [get_ports {descriptor_exponent[*] descriptor_origin[*] descriptor_node_base[*] descriptor_prim_base[*]}]
set start_outputs [get_ports chunk_started]
set head_valid_outputs [get_ports head_valid]
set head_outputs [get_ports {head_address[*] head_data[*] head_build_last head_count[*]}]
set head_inputs [get_ports head_take]
set event_inputs [get_ports {port_done port_done_count[*]}]
set event_outputs [get_ports {done_valid done_tag[*] done_count[*] error_valid error_tag[*] error_kind[*] stale_busy}]
set reset_inputs [get_ports {reset axi_clear}]
set scan_inputs [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

if {$mode eq "shift"} {

    # Budget every port in shift
    budget_inputs $core 3000 [concat $triangle_inputs $claim_inputs $armed_inputs $descriptor_inputs $head_inputs \
        $event_inputs $reset_inputs $scan_inputs]
    budget_outputs $core 3000 [concat $triangle_outputs $start_outputs $head_valid_outputs $head_outputs \
        $event_outputs $scan_outputs]

} else {

    # Budget the triangle port
    # The beats come from the top's port registers in the north band, about
    # 15 um above the lane pins, and tri_ready and tri_room go to the top's
    # ready register there.
    budget_inputs $core 100 $triangle_inputs
    budget_outputs $core 100 $triangle_outputs

    # Budget the claim that comes with a first triangle
    # The top claims the tag at its port registers, and lane 1's claim waits
    # for lane 0's on the same tag, so the top keeps most of the cycle.
    budget_inputs $core 500 $claim_inputs
    budget_inputs $core 300 $armed_inputs

    # Budget the descriptors of the chunks that will start
    # The top keeps the two oldest in registers beside the lane, and drops
    # the oldest after chunk_started, whose load enable fans out to 156
    # registers there.
    budget_inputs $core 300 $descriptor_inputs
    budget_outputs $core 450 $start_outputs

    # Budget the output queue pop
    # head_valid reaches the arbiter's grant, and head_take comes back to the
    # queue pointers in the same cycle. The lane keeps 150 ps out and 394 ps
    # in, and the top 150 ps between.
    budget_outputs $core 544 $head_valid_outputs
    budget_inputs $core 300 $head_inputs
    budget_outputs $core 250 $head_outputs

    # Budget the build events
    budget_inputs $core 150 $event_inputs
    budget_outputs $core 200 $event_outputs

    # Budget the resets
    budget_inputs $core 200 $reset_inputs

    # Budget the scan ports
    # The top's scan pins keep the block's 285 ps, and the top adds up to
    # 230 um of buffered wire from the lane's inner edge to its west pins.
    budget_inputs $core 400 $scan_inputs
    budget_outputs $core 400 $scan_outputs
}

if {$mode eq "layout"} {

    # Give the free scan enable its shift period
    # scan_en is held at 0 in functional use and changes only between shifts
    # of the 10 ns scan clock. Its paths get 9,996 ps for setup and keep
    # their hold check at the launch edge, so hold repair is unchanged.

    # Setup into lane registers spans 14 core cycles.
    set_multicycle_path -setup -end 14 -from [get_ports scan_en] -to [get_clocks clk]
    # Hold into lane registers stays at the launch edge.
    set_multicycle_path -hold -end 13 -from [get_ports scan_en] -to [get_clocks clk]
}

# Limit transitions
set_max_transition 100 [current_design]
set_max_transition -clock_path 80 [all_clocks]
