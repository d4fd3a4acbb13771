# Router top constraints

# Select the mode
set mode func
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "frymburk_rtr.sdc: unknown mode '$mode', expected func or shift"
}

# Core and AXI4-Lite clocks
if {$mode eq "func"} {
    set period 7.518
    create_clock -name clk -period $period [get_ports clk]
    create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 2 [get_ports axi_clk]
} else {
    set period 40.0
    create_clock -name clk -period $period [get_ports clk]
    create_clock -name axi_clk -period $period [get_ports axi_clk]
}
set_clock_uncertainty -setup 0.25 [get_clocks {clk axi_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk axi_clk}]

# Test controls
if {$mode eq "func"} {
    # Hold scan off in functional operation, because shift paths are timed in their own mode.
    set_case_analysis 0 [get_ports scan_en]
    # Leave every clock gate to its enable, because scan_mode opens them only for test.
    set_case_analysis 0 [get_ports scan_mode]
} else {
    # Shift alone in this mode, so only the chains are timed.
    set_case_analysis 1 [get_ports scan_en]
    # Open every clock gate while shifting, as the tester does.
    set_case_analysis 1 [get_ports scan_mode]
}

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]
# Limit slew as the partition does, because the library's own limit of 2.5 ns let repair leave the crossbar's select
# wires on inverters of the smallest size, with slews of 1.2 ns that the fill's capacitance then slowed by 0.7 ns
set_max_transition 0.75 [current_design]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port budgets by interface
if {$mode eq "func"} {
    set link_budget 3.0
    set axi_budget 7.0
    set other_budget 3.0
} else {
    set link_budget 8.0
    set axi_budget 8.0
    set other_budget 8.0
}

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival axi_clk]

# Link ports
set link_inputs [get_ports {rx*_valid rx*_code* rx*_type* rx*_vc rx*_alive tx*_credit* tx*_ready}]
set link_outputs [get_ports {rx*_credit* rx*_ready tx*_valid tx*_code* tx*_type* tx*_vc tx*_alive}]
set_input_delay {*}$core -max $link_budget $link_inputs
set_input_delay {*}$core -min 0.0 $link_inputs
set_output_delay {*}$core -max $link_budget $link_outputs
set_output_delay {*}$core -min 0.0 $link_outputs

# AXI4-Lite port
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_arready s_axi_bvalid s_axi_bresp* s_axi_rvalid s_axi_rdata* s_axi_rresp*}]
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr* s_axi_awprot* s_axi_wvalid s_axi_wdata* s_axi_wstrb* s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_arprot* s_axi_rready}]
set_input_delay {*}$axi -max $axi_budget $axi_inputs
set_input_delay {*}$axi -min 0.0 $axi_inputs
set_output_delay {*}$axi -max $axi_budget $axi_outputs
set_output_delay {*}$axi -min 0.0 $axi_outputs

# Resets
if {$mode eq "func"} {
    # Take both reset pins as asynchronous, because they may change at any time and each drives only the first stage
    # of its synchronizer. Bound the pin's buffer and wire to that stage instead, with no hold check.
    set_max_delay -ignore_clock_latency 1.5 -from [get_ports {rst_n axi_rst_n}]
    set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
} else {
    # Time both pins to their own clock while shifting, where they act on the logic directly through the bypass
    set_input_delay {*}$core -max $other_budget [get_ports rst_n]
    set_input_delay {*}$core -min 0.0 [get_ports rst_n]
    set_input_delay {*}$axi -max $other_budget [get_ports axi_rst_n]
    set_input_delay {*}$axi -min 0.0 [get_ports axi_rst_n]
}

# Scan, with the last chain on axi_clk
set core_scan_inputs [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set_input_delay {*}$core -max $other_budget $core_scan_inputs
set_input_delay {*}$core -min 0.0 $core_scan_inputs
set_output_delay {*}$core -max $other_budget $core_scan_outputs
set_output_delay {*}$core -min 0.0 $core_scan_outputs
set_input_delay {*}$axi -max $other_budget [get_ports {scan_in[9]}]
set_input_delay {*}$axi -min 0.0 [get_ports {scan_in[9]}]
set_output_delay {*}$axi -max $other_budget [get_ports {scan_out[9]}]
set_output_delay {*}$axi -min 0.0 [get_ports {scan_out[9]}]
