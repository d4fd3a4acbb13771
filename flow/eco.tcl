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

# Shorten the hold pads on paths that are short of setup. The pads go in at the clock tree stage on estimated
# wires, and on the routed wires of P13 many kept 0.17 to 0.22 ns of hold against the margin of 0.1 ns, while
# on one such path a pad of sg13g2_dlygate4sd3_1 cost 0.53 ns more setup at the slow corner than one of
# sg13g2_buf_1 (runs/partition_signoff.rst, P14). Each such pad takes the fastest delay cell that keeps its hold
# margin at the fast corner, and the hold repair below pads again any path that this leaves short.
set shortened 0
foreach inst [get_cells -filter "ref_name =~ sg13g2_dlygate4sd*"] {
    set name [get_full_name $inst]
    set output [get_pins -of_objects $inst -filter "direction == output"]
    if {[get_property $output slack_max] >= $::env(HOLD_PAD_SETUP_MARGIN)} continue
    set master [get_property $inst ref_name]
    set faster {}
    foreach candidate $::env(HOLD_PAD_CELLS) {
        if {$candidate eq $master} break
        lappend faster $candidate
    }
    set held [[$block findInst $name] isDoNotTouch]
    unset_dont_touch $name
    foreach candidate $faster {
        replace_cell $name $candidate
        if {[get_property $output slack_min] >= $::env(HOLD_SLACK_MARGIN)} break
        replace_cell $name $master
    }
    if {[get_property $inst ref_name] ne $master} {
        puts "eco: $name from $master to [get_property $inst ref_name], setup [get_property $output slack_max],\
            hold [get_property $output slack_min]"
        incr shortened
    }
    if {$held} {
        set_dont_touch $name
    }
}
puts "eco: $shortened hold pads shortened"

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
