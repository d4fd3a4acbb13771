# Top global route

source $::env(FLOW_DIR)/load.tcl

# Route once and report the overflow, which the routing band is sized to keep at zero
set reports $::env(LEVEL_DIR)/reports
file mkdir $reports
global_route -congestion_report_file $reports/top_congestion.rpt -allow_congestion -verbose

# Timing on the routes' parasitics
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew input_pin} \
    -digits 3 > $reports/top_route_paths.txt

save_stage $::env(STAGE)
