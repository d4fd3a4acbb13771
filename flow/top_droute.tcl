# Top detailed route

source $::env(FLOW_DIR)/load.tcl

# Route on the guides of the global route stage
set reports $::env(LEVEL_DIR)/reports
file mkdir $reports
detailed_route -output_drc $reports/top_droute_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

# Count the antenna violations left
check_antennas

# Save ahead of extraction, which drops the router's patches
save_stage $::env(STAGE)

# Report timing on the extracted wires at each corner
source $::env(FLOW_DIR)/top_extract.tcl
report_corner_slacks "top droute"
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew input_pin} \
    -digits 3 > $reports/top_droute_paths.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew input_pin} \
    -digits 3 > $reports/top_droute_hold_paths.txt
