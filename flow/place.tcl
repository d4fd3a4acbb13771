# Global placement

source $::env(FLOW_DIR)/load.tcl

# Spread the cells, with timing and routability driving the density
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# Buffer long wires and fix slew, capacitance and fanout, then legalize
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# Placed timing at the slow corner with ideal clocks
estimate_parasitics -placement
set reports $::env(LEVEL_DIR)/reports
file mkdir $reports
report_worst_slack -max -digits 3
report_tns -digits 3
report_wns -digits 3
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew input_pin} \
    -digits 3 > $reports/place_paths.txt
report_checks -path_delay max -group_path_count 200 -format end -digits 3 > $reports/place_ends.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt
report_design_area
puts "place: paths in $reports/place_paths.txt"

save_stage $::env(STAGE)
