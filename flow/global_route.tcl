# Global route

source $::env(FLOW_DIR)/load.tcl

# Take capacity off the lower layers, where cell pins and the macros' obstructions crowd the tracks
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Route, keeping a congested result so that it can be judged
set reports $::env(LEVEL_DIR)/reports
file mkdir $reports
global_route -verbose -allow_congestion -congestion_report_file $reports/$::env(STAGE)_congestion.rpt

# Timing on the global routes
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew input_pin} \
    -digits 3 > $reports/$::env(STAGE)_paths.txt
report_checks -path_delay max -group_path_count 500 -format end -digits 3 > $reports/$::env(STAGE)_ends.txt
puts "route: paths in $reports/$::env(STAGE)_paths.txt"

save_stage $::env(STAGE)
