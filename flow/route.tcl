# Detailed route

source $::env(FLOW_DIR)/load.tcl

# Route on the guides of the global route stage
set reports $::env(LEVEL_DIR)/reports
file mkdir $reports
detailed_route -output_drc $reports/$::env(STAGE)_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

# Count the antenna violations left
check_antennas

# Report timing on the routed wires at each corner
estimate_parasitics -global_routing
report_corner_slacks route

save_stage $::env(STAGE)
