# Amla-BVH dual-lane top constraints

# Choose the mode
# Sign-off names func or shift. Synthesis and layout read the functional
# clocks with scan_en left free, so that the shift paths get hold repair.
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode layout
}
if {$mode ni {func shift layout}} {
    error "amla_bvh_dual.sdc: unknown mode $mode"
}

# Core clock
# The derivative is closed under the B0 rules from the start.
set core_period [expr {$mode eq "shift" ? 10000 : 714}]
create_clock -name clk -period $core_period -waveform [list 0 [expr {$core_period / 2}]] [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# AXI4-Lite clock
# It is divided outside from the core clock's source and rises on every
# other core edge, so both clocks start at 0.
set register_period [expr {$mode eq "shift" ? 10000 : 1428}]
create_clock -name s_axi_aclk -period $register_period -waveform [list 0 [expr {$register_period / 2}]] [get_ports s_axi_aclk]
set_clock_uncertainty -setup 20 [get_clocks s_axi_aclk]
set_clock_uncertainty -hold 10 [get_clocks s_axi_aclk]

# Skew between the clock pins
# Integration may skew the two clock pins by up to 25 ps. An inter-clock
# uncertainty replaces each clock's own, so the crossings carry both.
set integration_skew 25
foreach {launch capture} {clk s_axi_aclk s_axi_aclk clk} {
    set_clock_uncertainty -setup [expr {20 + $integration_skew}] -from [get_clocks $launch] -to [get_clocks $capture]
    set_clock_uncertainty -hold [expr {10 + $integration_skew}] -from [get_clocks $launch] -to [get_clocks $capture]
}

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
# The lanes are timed by their SS and FF views, so they take the same 5%.
# Their memories are inside them and carry the 10% in the lane's own run.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Find the mean clock arrival
# The lanes are macros, so the mean counts the top's own registers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival s_axi_aclk]

proc budget_inputs {clock delay ports args} {
    set_input_delay {*}$clock -max $delay {*}$args $ports
    set_input_delay {*}$clock -min 0 {*}$args $ports
}

proc budget_outputs {clock delay ports args} {
    set_output_delay {*}$clock -max $delay {*}$args $ports
    set_output_delay {*}$clock -min 0 {*}$args $ports
}

# Group the ports
set triangle_inputs [get_ports {tri0_valid tri0_last tri0_tag[*] tri0_id[*] tri0_data[*] tri1_valid tri1_last tri1_tag[*] tri1_id[*] tri1_data[*]}]
set triangle_outputs [get_ports {tri0_ready tri1_ready}]
set node_inputs [get_ports node_ready]
set node_outputs [get_ports {node_valid node_addr[*] node_data[*]}]
set axi_inputs [get_ports {s_axi_aresetn s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set core_inputs [get_ports {rst_n}]

# Scan ports by the clock of their chain
# Chains 0 to 13 run through the lanes and chain 14 through the top's
# registers on clk, and chain 15 through the register block on
# s_axi_aclk. The scan enable reaches both domains.
set scan_enable [get_ports scan_en]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set register_scan_inputs [get_ports {scan_in[15]}]
set register_scan_outputs [get_ports {scan_out[15]}]

if {$mode eq "shift"} {

    # Budget every port in shift
    budget_inputs $core 3000 [concat $triangle_inputs $node_inputs $core_inputs]
    budget_outputs $core 3000 [concat $triangle_outputs $node_outputs]
    budget_inputs $register 3000 $axi_inputs
    budget_outputs $register 3000 [concat $axi_outputs [get_ports irq]]
    budget_inputs $core 3000 [concat $scan_enable $core_scan_inputs]
    budget_inputs $register 3000 $scan_enable -add_delay
    budget_inputs $register 3000 $register_scan_inputs
    budget_outputs $core 3000 $core_scan_outputs
    budget_outputs $register 3000 $register_scan_outputs

} else {

    # Budget the triangle ports
    budget_inputs $core 285 $triangle_inputs
    budget_outputs $core 285 $triangle_outputs

    # Budget the node port
    budget_inputs $core 320 $node_inputs
    budget_outputs $core 320 $node_outputs

    # Budget the AXI4-Lite port
    budget_inputs $register 715 $axi_inputs
    budget_outputs $register 715 $axi_outputs

    # Budget the interrupt
    budget_outputs $register 390 [get_ports irq]

    # Budget the core reset
    budget_inputs $core 285 $core_inputs

    # Budget the scan ports
    budget_inputs $core 285 [concat $scan_enable $core_scan_inputs]
    budget_inputs $register 285 $scan_enable -add_delay
    budget_inputs $register 285 $register_scan_inputs
    budget_outputs $core 285 $core_scan_outputs
    budget_outputs $register 285 $register_scan_outputs
}

if {$mode eq "layout"} {

    # Give the free scan enable its shift period
    # scan_en is held at 0 in functional use and changes only between shifts
    # of the 10 ns scan clock. Its paths get 9,996 ps for setup and keep
    # their hold check at the launch edge, so hold repair is unchanged. The
    # lanes' scan enables are lane pins on clk, so the core clock's pair
    # covers them.

    # Setup into core registers and lane pins spans 14 core cycles.
    set_multicycle_path -setup -end 14 -from [get_ports scan_en] -to [get_clocks clk]
    # Hold into core registers and lane pins stays at the launch edge.
    set_multicycle_path -hold -end 13 -from [get_ports scan_en] -to [get_clocks clk]
    # Setup into register-block registers spans 7 register cycles.
    set_multicycle_path -setup -end 7 -from [get_ports scan_en] -to [get_clocks s_axi_aclk]
    # Hold into register-block registers stays at the launch edge.
    set_multicycle_path -hold -end 6 -from [get_ports scan_en] -to [get_clocks s_axi_aclk]

    # Keep 12 ps more hold on the core inputs
    # Flat over both levels the mean clk arrival counts the lanes' registers,
    # which come out up to 12 ps before the top's own at FF, so the inputs'
    # hold there is up to 12 ps less than the views give.
    set_input_delay {*}$core -min -12 [concat $triangle_inputs $node_inputs $core_inputs]
}

# Limit transitions
set_max_transition 100 [current_design]
set_max_transition -clock_path 80 [all_clocks]
