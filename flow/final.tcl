# Final timing

source $::env(FLOW_DIR)/load.tcl

# Save the database and netlist ahead of extraction, which drops the router's patches
save_stage final
write_verilog $::env(LEVEL_DIR)/final.v
puts "final: wrote $::env(LEVEL_DIR)/final.v"

# Extract the routed wires and time them at each corner
set reports $::env(LEVEL_DIR)/reports
file mkdir $reports
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
write_spef $::env(LEVEL_DIR)/final.spef
read_spef $::env(LEVEL_DIR)/final.spef
report_corner_slacks final
foreach corner $::env(TIMING_CORNERS) {
    report_checks -corner $corner -path_delay max -group_path_count 20 -format full_clock_expanded \
        -fields {fanout cap slew input_pin} -digits 3 > $reports/final_${corner}_setup.txt
    report_checks -corner $corner -path_delay min -group_path_count 20 -format full_clock_expanded \
        -fields {fanout cap slew input_pin} -digits 3 > $reports/final_${corner}_hold.txt
}
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt
report_design_area
puts "final: paths in $reports/final_*.txt"
