# Hold repair on the routed partition

source $::env(FLOW_DIR)/load.tcl

# Time the routed wires as extracted, because hold into the SRAMs comes out below the global route estimate
set reports $::env(LEVEL_DIR)/reports
file mkdir $reports
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
write_spef $::env(LEVEL_DIR)/$::env(STAGE).spef
read_spef $::env(LEVEL_DIR)/$::env(STAGE).spef
report_checks -corner fast -path_delay min -slack_max $::env(HOLD_SLACK_MARGIN) -group_path_count 1000 \
    -endpoint_path_count 1 -format end > $reports/$::env(STAGE)_hold_before.txt

# Pad the hold paths under the margin, then route the changed nets again
remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
source $::env(FLOW_DIR)/dead_cells.tcl
lassign [remove_dead_cells $block] removed touched
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: $removed cells removed that drove nothing"
detailed_placement
global_route -end_incremental
detailed_route -output_drc $reports/$::env(STAGE)_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
check_antennas

# Fill again
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

save_stage $::env(STAGE)
