# Top global route

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/top_fences.tcl

# Route once and report the overflow, which the routing band is sized to keep at zero
set reports $::env(LEVEL_DIR)/reports
file mkdir $reports
reserve_fence_tracks
global_route -congestion_report_file $reports/top_congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
puts "top route: before repair"
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew input_pin} \
    -digits 3 > $reports/top_route_unrepaired_paths.txt
report_checks -path_delay max -group_path_count 300 -format end -digits 3 > $reports/top_route_unrepaired_ends.txt

# Repair setup on the routes' parasitics, where long nets in the loop fence first show their load.
# Leave slew and load as placement left them, because a repair of them here buffers most nets near the partitions
# until the rows overflow. Where the router can limit the repair to the failing paths, TOP_ROUTE_REPAIR_OPTIONS says how.
global_route -start_incremental
repair_timing -setup {*}$::env(TOP_ROUTE_REPAIR_OPTIONS)
lift_off_partitions
join_fences
detailed_placement
clear_band
detailed_placement
check_placement -verbose
global_route -end_incremental

# Timing on the repaired routes
estimate_parasitics -global_routing
puts "top route: after repair"
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew input_pin} \
    -digits 3 > $reports/top_route_paths.txt
report_checks -path_delay max -group_path_count 300 -format end -digits 3 > $reports/top_route_ends.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/top_route_electrical.txt
report_design_area

# Tie the new cells to the supply nets
global_connect

save_stage $::env(STAGE)
