# Port pair constraints

# Select the mode
set mode func
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "rtr_port_pair.sdc: unknown mode '$mode', expected func or shift"
}

# Core clock
if {$mode eq "func"} {
    set period 7.518
} else {
    set period 40.0
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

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
# Limit slew everywhere, outputs included, because the library's own limit of 2.5 ns lets repair leave long wires on slow drivers
set_max_transition 0.75 [current_design]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port budgets by interface
if {$mode eq "func"} {
    # Link pins get 3.0 ns outside the top and 0.1 ns for the stub through the top's pin strip
    set link_budget 3.1
    # Grant and reset get 40% at the top and 60% here
    set grant_budget [expr {0.40 * $period}]
    # Crossbar starts 30% here, crosses 50% at the top and ends 20% here
    set crossbar_out_budget [expr {0.70 * $period}]
    set crossbar_in_budget [expr {0.80 * $period}]
    # Other north-edge ports are register to pin or pin to register, with 70% at the top
    set registered_budget [expr {0.70 * $period}]
} else {
    set link_budget [expr {0.40 * $period}]
    set grant_budget $link_budget
    set crossbar_out_budget $link_budget
    set crossbar_in_budget $link_budget
    set registered_budget $link_budget
}

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Link pins
set link_inputs [get_ports {rx*_valid rx*_code* rx*_type* rx*_vc rx*_alive tx*_credit* tx*_ready}]
set link_outputs [get_ports {rx*_credit* rx*_ready tx*_valid tx*_code* tx*_type* tx*_vc tx*_alive}]
set_input_delay {*}$outside -max $link_budget $link_inputs
set_input_delay {*}$outside -min 0.0 $link_inputs
set_output_delay {*}$outside -max $link_budget $link_outputs
set_output_delay {*}$outside -min 0.0 $link_outputs

# Grant and reset
set grant_inputs [get_ports {grant*_valid grant*_vc rst_n}]
set_input_delay {*}$outside -max $grant_budget $grant_inputs
set_input_delay {*}$outside -min 0.0 $grant_inputs

# Crossbar
set crossbar_outputs [get_ports {xin*}]
set crossbar_inputs [get_ports {xout*}]
set_output_delay {*}$outside -max $crossbar_out_budget $crossbar_outputs
set_output_delay {*}$outside -min 0.0 $crossbar_outputs
set_input_delay {*}$outside -max $crossbar_in_budget $crossbar_inputs
set_input_delay {*}$outside -min 0.0 $crossbar_inputs

# Root clock-gate enables
set enable_outputs [get_ports {busy* wake*}]
set_output_delay {*}$outside -max $registered_budget $enable_outputs
set_output_delay {*}$outside -min 0.0 $enable_outputs

# Descriptors, queue credits and downstream credits
set queue_inputs [get_ports {dq*_credit*}]
set queue_outputs [get_ports {desc* dcredit*}]
set_input_delay {*}$outside -max $registered_budget $queue_inputs
set_input_delay {*}$outside -min 0.0 $queue_inputs
set_output_delay {*}$outside -max $registered_budget $queue_outputs
set_output_delay {*}$outside -min 0.0 $queue_outputs

# Register bus and memory BIST
set control_inputs [get_ports {rb_req rb_write rb_addr* rb_wdata* bist_hold bist_start cg_force}]
set control_outputs [get_ports {rb_ack rb_err rb_rdata* bist_busy bist_fail*}]
set_input_delay {*}$outside -max $registered_budget $control_inputs
set_input_delay {*}$outside -min 0.0 $control_inputs
set_output_delay {*}$outside -max $registered_budget $control_outputs
set_output_delay {*}$outside -min 0.0 $control_outputs

# Test
set test_inputs [get_ports {scan_en scan_mode scan_in*}]
set test_outputs [get_ports {scan_out*}]
set_input_delay {*}$outside -max $registered_budget $test_inputs
set_input_delay {*}$outside -min 0.0 $test_inputs
set_output_delay {*}$outside -max $registered_budget $test_outputs
set_output_delay {*}$outside -min 0.0 $test_outputs
