# Global route

source $::env(FLOW_DIR)/load.tcl

# Take capacity off the lower layers, where cell pins and the macros' obstructions crowd the tracks
set_global_routing_layer_adjustment Metal2 0.55
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.10
set_global_routing_layer_adjustment Metal5 0.15

# Route, and stop on any overflow
set reports $::env(LEVEL_DIR)/reports
file mkdir $reports
global_route -verbose -congestion_report_file $reports/$::env(STAGE)_congestion.rpt

# Repair antennas with diodes, kept well under the limits because detailed routing lengthens some wires
repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
detailed_placement
global_connect
check_placement -verbose
check_antennas

# Repair timing on the global routes
estimate_parasitics -global_routing
global_route -start_incremental

# Put a buffer on each input whose loads or output whose driver is still logic or a register, because the top
# expects one at every port that switches. Keep every port's cells and net through the repairs below.
set unbuffered {}
foreach term [$block getBTerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$term getName] in $::env(UNBUFFERED_PORTS)} continue
    foreach pin [$net getITerms] {
        if {[$term getIoType] eq "OUTPUT" && ![$pin isOutputSignal]} continue
        set plain 0
        foreach pattern $::env(PORT_BUFFER_PATTERN) {
            if {[string match $pattern [[[$pin getInst] getMaster] getName]]} {
                set plain 1
            }
        }
        if {!$plain && [$net getName] ni $unbuffered} {
            lappend unbuffered [$net getName]
        }
    }
}
foreach name $unbuffered {
    insert_buffer -buffer_cell $::env(PORT_BUFFER_CELL) -net [get_nets [string map {[ \\[ ] \\]} $name]] \
        -buffer_name port_buffer -net_name port_net
}
foreach term [$block getBTerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$term getName] in $::env(UNBUFFERED_PORTS)} continue
    foreach pin [$net getITerms] {
        [$pin getInst] setDoNotTouch 1
    }
    $net setDoNotTouch 1
}
set port_buffers [llength $unbuffered]
puts "route: $port_buffers port buffers added"
detailed_placement

repair_design -case_ports
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# Repair the test control nets as if they switched, because sign-off holds their slew to the limit although
# the constraints hold them constant, and setup repair leaves weak buffers on them
unset_case_analysis [get_ports $::env(TEST_CONTROL_PORTS)]
repair_design
set_case_analysis 0 [get_ports $::env(TEST_CONTROL_PORTS)]
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $reports/$::env(STAGE)_congestion.rpt
check_placement -verbose

# Report timing on the global routes at each corner
estimate_parasitics -global_routing
report_corner_slacks route
report_tns -digits 3
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew input_pin} \
    -digits 3 > $reports/$::env(STAGE)_paths.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew input_pin} \
    -digits 3 > $reports/$::env(STAGE)_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/$::env(STAGE)_electrical.txt
report_design_area
puts "route: paths in $reports/$::env(STAGE)_paths.txt"

save_stage $::env(STAGE)
