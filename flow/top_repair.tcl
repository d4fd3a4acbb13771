# Top placement repair and timing

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/top_fences.tcl

# Keep the test control and reset trees as built, but let repair buffer a reset's root, which spans the band
foreach inst [$block getInsts] {
    if {[regexp {^(scan_en_tree|scan_mode_tree|reset_tree)_} [$inst getName]]} {
        set_dont_touch [$inst getName]
        set_dont_touch [[[$inst findITerm X] getNet] getName]
    }
}
set_dont_touch scan_en
set_dont_touch scan_mode

# Fix slew, capacitance and fanout with a margin that the routes will use up, then setup
estimate_parasitics -placement
repair_design -slew_margin $::env(TOP_SLEW_MARGIN) -cap_margin $::env(TOP_CAP_MARGIN)
repair_timing -setup -repair_tns 100

# Keep new logic in the fences and out of the routing band
join_fences logic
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
