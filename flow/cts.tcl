# Clock tree

source $::env(FLOW_DIR)/load.tcl

# Build the tree in clusters within the kit's fanout limit of 8
clock_tree_synthesis -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -apply_ndr none {*}$::env(CTS_TOOL_ARGS)
set_propagated_clock [all_clocks]

# Read the constraints again, because the port budgets count from the mean clock arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Repair limits, setup and hold on the tree. Take in the nets of the test controls too, which are constant
# under case analysis here, because sign-off holds their slew to the limit in both modes.
estimate_parasitics -placement
repair_design -case_ports
estimate_parasitics -placement
# Let setup repair rebuild logic here, because the enables of the root clock gates lose the tree's delay below the gate
repair_timing -setup
# Pad hold past zero, because hold into the SRAMs comes out worse at sign-off than here
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement

# Free the root clock gates that placement held under the north pins
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(CLOCK_GATE_CELL) && [$inst getPlacementStatus] eq "FIRM"} {
        $inst setPlacementStatus PLACED
    }
}
global_connect
check_placement -verbose

# Report the tree and the repaired timing at each corner
report_clock_skew
report_corner_slacks cts
source $::env(FLOW_DIR)/placed_checks.tcl
save_stage $::env(STAGE)
