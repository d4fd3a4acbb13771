# Top placement repair and timing

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/top_fences.tcl

# Keep the test control and reset trees' buffers as built, and the nets of their leaves, but let repair buffer the
# nets between their upper levels and their roots, which span the logic band
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^(scan_en_tree|scan_mode_tree|reset_tree)_} $name]} continue
    set_dont_touch $name
    if {![regexp {^(scan_en_tree|scan_mode_tree|reset_tree_\d+)_[1-9]\d*_\d+$} $name]} {
        set_dont_touch [[[$inst findITerm X] getNet] getName]
    }
}

# Fix slew, capacitance and fanout with a margin that the routes will use up, then setup
estimate_parasitics -placement
repair_design -slew_margin $::env(TOP_SLEW_MARGIN) -cap_margin $::env(TOP_CAP_MARGIN) \
    -max_wire_length $::env(TOP_MAX_WIRE_LENGTH)
repair_timing -setup -repair_tns 100

# Keep new cells in the fences and logic out of the routing bands
lift_off_partitions
join_fences
detailed_placement
clear_band
detailed_placement
check_placement -verbose

# Placed timing at the slow corner with ideal clocks
estimate_parasitics -placement
set reports $::env(LEVEL_DIR)/reports
file mkdir $reports
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew input_pin} \
    -digits 3 > $reports/top_place_paths.txt
report_checks -path_delay max -group_path_count 300 -format end -digits 3 > $reports/top_place_ends.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/top_place_electrical.txt
report_design_area
puts "top repair: paths in $reports/top_place_paths.txt"

# Tie the new cells to the supply nets
global_connect

save_stage $::env(STAGE)
