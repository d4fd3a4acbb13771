# Top final timing

source $::env(FLOW_DIR)/load.tcl

# Save the database and netlist ahead of extraction, which drops the router's patches
save_stage final
write_verilog $::env(LEVEL_DIR)/final.v
puts "top final: wrote $::env(LEVEL_DIR)/final.v"

# Extract the routed wires and time them at each corner
set reports $::env(LEVEL_DIR)/reports
file mkdir $reports
source $::env(FLOW_DIR)/top_extract.tcl
report_corner_slacks "top final"
foreach corner $::env(TIMING_CORNERS) {
    report_checks -corner $corner -path_delay max -group_path_count 20 -format full_clock_expanded \
        -fields {fanout cap slew input_pin} -digits 3 > $reports/top_final_${corner}_setup.txt
    report_checks -corner $corner -path_delay min -group_path_count 20 -format full_clock_expanded \
        -fields {fanout cap slew input_pin} -digits 3 > $reports/top_final_${corner}_hold.txt
}

# Report hold into the partitions, which keeps its margin for the partitions' own sign-off
set partition_inputs [get_pins -of_objects [get_cells -filter "ref_name == $::env(PARTITION)" *] -filter "direction == input"]
puts "top final: hold into the partitions"
report_checks -corner fast -path_delay min -to $partition_inputs -format end -group_path_count 5 -digits 3

# Report the tree, the limits and the area
foreach corner $::env(TIMING_CORNERS) {
    report_clock_latency -corner $corner -include_internal_latency -digits 3
}
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/top_final_electrical.txt
report_design_area
puts "top final: paths in $reports/top_final_*.txt"
