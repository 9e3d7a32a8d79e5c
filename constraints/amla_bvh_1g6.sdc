# Amla-BVH constraints, 1.60 GHz speed grade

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
    error "amla_bvh_1g6.sdc: unknown mode $mode"
}

# Core clock
set core_period [expr {$mode eq "shift" ? 10000 : 625}]
create_clock -name clk -period $core_period -waveform [list 0 [expr {$core_period / 2}]] [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# AXI4-Lite clock
# It is divided outside from the core clock's source and rises on every
# other core edge, so both clocks start at 0.
set register_period [expr {$mode eq "shift" ? 10000 : 1250}]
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
set scan_inputs [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

if {$mode eq "shift"} {

    # Budget every port in shift
    # Chains run in both clock domains, so the scan ports count from both.
    budget_inputs $core 3000 [concat $triangle_inputs $node_inputs $core_inputs]
    budget_outputs $core 3000 [concat $triangle_outputs $node_outputs]
    budget_inputs $register 3000 $axi_inputs
    budget_outputs $register 3000 [concat $axi_outputs [get_ports irq]]
    budget_inputs $core 3000 $scan_inputs
    budget_inputs $register 3000 $scan_inputs -add_delay
    budget_outputs $core 3000 $scan_outputs
    budget_outputs $register 3000 $scan_outputs -add_delay

} else {

    # Budget the triangle ports
    budget_inputs $core 250 $triangle_inputs
    budget_outputs $core 250 $triangle_outputs

    # Budget the node port
    budget_inputs $core 280 $node_inputs
    budget_outputs $core 280 $node_outputs

    # Budget the AXI4-Lite port
    budget_inputs $register 626 $axi_inputs
    budget_outputs $register 626 $axi_outputs

    # Budget the interrupt
    budget_outputs $register 342 [get_ports irq]

    # Budget the core reset
    budget_inputs $core 250 $core_inputs

    # Budget the scan ports
    # Chains run in both clock domains, so the scan ports count from both.
    budget_inputs $core 250 $scan_inputs
    budget_inputs $register 250 $scan_inputs -add_delay
    budget_outputs $core 250 $scan_outputs
    budget_outputs $register 250 $scan_outputs -add_delay
}

if {$mode eq "layout"} {

    # Give the free scan enable its shift period
    # scan_en is held at 0 in functional use and changes only between shifts
    # of the 10 ns scan clock. Its paths get 10,000 ps for setup and keep
    # their hold check at the launch edge, so hold repair is unchanged.

    # Setup into core registers spans 16 core cycles.
    set_multicycle_path -setup -end 16 -from [get_ports scan_en] -to [get_clocks clk]
    # Hold into core registers stays at the launch edge.
    set_multicycle_path -hold -end 15 -from [get_ports scan_en] -to [get_clocks clk]
    # Setup into register-block registers spans 8 register cycles.
    set_multicycle_path -setup -end 8 -from [get_ports scan_en] -to [get_clocks s_axi_aclk]
    # Hold into register-block registers stays at the launch edge.
    set_multicycle_path -hold -end 7 -from [get_ports scan_en] -to [get_clocks s_axi_aclk]
}

# Limit transitions
set_max_transition 100 [current_design]
set_max_transition -clock_path 80 [all_clocks]
