# Top clock tree

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/top_fences.tcl

# Open the fences, which have kept their logic together through placement. The tree's buffers belong to no fence,
# so legalization would push them out of the loop fence, up to 400 um from their registers.
reserve_fence_tracks
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# Build the trees of clk and axi_clk in clusters within the kit's fanout limit of 8
clock_tree_synthesis -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -apply_ndr none {*}$::env(CTS_TOOL_ARGS)
set_propagated_clock [all_clocks]

# Read the constraints again, because the port budgets count from the mean clock arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source $::env(FLOW_DIR)/top_balance.tcl

# Remove buffers left without loads, back along the tree
proc remove_unloaded {net} {
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} {
            return
        }
    }
    foreach term [$net getITerms] {
        set inst [$term getInst]
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        remove_unloaded $input
        return
    }
}

# Feed each partition from a chain of buffers of its own, straight from the port down to the band and along it to
# the partition's pin, so that the partitions' clock can be set apart from the top's registers, here and again on
# the routed layout. Every chain has the same number of buffers, so that the four pins are clocked alike.
set port [$block findBTerm clk]
set box [$port getBBox]
set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
set port_y [$box yMin]
set spacing [expr {round($::env(TOP_CLOCK_TRUNK_SPACING) * $dbu)}]
set partition_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(PARTITION)} {
        lappend partition_pins [$inst findITerm clk]
    }
}
set lengths {}
foreach term $partition_pins {
    set pin [$term getBBox]
    lappend lengths [expr {$port_y - [$pin yMax] + abs($port_x - ([$pin xMin] + [$pin xMax]) / 2)}]
}
set stages [expr {int(ceil([tcl::mathfunc::max {*}$lengths] / double($spacing)))}]
set leaves [lsort -unique [lmap term $partition_pins {$term getNet}]]
foreach term $partition_pins length $lengths {
    set pin [$term getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {[$pin yMax] + 2 * $spacing / 10}]
    set name [[$term getInst] getName]
    set net [$port getNet]
    for {set stage 0} {$stage < $stages} {incr stage} {
        # Place the stage at its share of the way, first down from the port, then across
        set way [expr {$length * $stage / double($stages)}]
        set down [expr {$port_y - $pin_y}]
        if {$way <= $down} {
            set x $port_x
            set y [expr {round($port_y - $way)}]
        } else {
            set x [expr {round($port_x + ($pin_x > $port_x ? 1 : -1) * ($way - $down))}]
            set y $pin_y
        }
        set net [buffer_loads $net [list $term] $::env(TOP_CLOCK_TRUNK_BUFFER) ${name}_clock_$stage $x $y]
        set_dont_touch ${name}_clock_$stage
    }
}
foreach net $leaves {
    remove_unloaded $net
}
set trunk_loads [lmap term $partition_pins {string cat [[$term getInst] getName] _clock_0}]
puts "top cts: each partition fed by a chain of $stages buffers"
estimate_parasitics -placement

# Pad the chains of the nearer partitions, whose shorter wires clock them earlier, up to the latest one
set partition_clocks [partition_clock_pins]
puts "top cts: [pad_early_partitions $partition_clocks {estimate_parasitics -placement}] pads at the partitions' pins"

# Delay the tree of the top's registers at the port until they are clocked with the partitions' registers
set register_clocks [register_clock_pins clk]
set tree_delay [partition_tree_delay]
set refresh {estimate_parasitics -placement}
set chain [balance_chain clk clk_delay $trunk_loads $partition_clocks $register_clocks $tree_delay $refresh]
puts [format "top cts: %d buffers ahead of the registers of clk, at %.3f ns against %.3f ns at the partitions' pins and %.3f ns in them" \
    $chain [mean_arrival $register_clocks] [mean_arrival $partition_clocks] $tree_delay]

# Delay axi_clk at its port until its crossing registers are clocked with those of clk, because the two clocks are
# timed as synchronous and the shorter tree of axi_clk otherwise costs hold buffers
lassign [crossing_clock_pins] clk_side axi_side
set chain [balance_chain axi_clk axi_clk_delay "" $clk_side $axi_side 0.0 $refresh]
puts [format "top cts: %d buffers ahead of axi_clk, crossing registers at %.3f ns on clk and %.3f ns on axi_clk" \
    $chain [mean_arrival $clk_side] [mean_arrival $axi_side]]
puts "top cts: [keep_link_nets] nets between partitions and ports kept as they are"

# Report the tree before repair
set reports $::env(LEVEL_DIR)/reports
file mkdir $reports
report_clock_skew
source $::env(FLOW_DIR)/top_latency.tcl
report_corner_slacks "top cts: before repair"

# Repair limits, then setup with a margin for what the routed wires cost over these estimates, then hold with the
# margin that hold into the partitions keeps at sign-off
repair_design -slew_margin $::env(TOP_SLEW_MARGIN) -cap_margin $::env(TOP_CAP_MARGIN)
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# Legalize, keeping logic out of the routing band
detailed_placement
clear_band
detailed_placement
check_placement -verbose
global_connect

# Report the repaired tree and timing at each corner
estimate_parasitics -placement
report_clock_skew
source $::env(FLOW_DIR)/top_latency.tcl
report_corner_slacks "top cts: after repair"
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew input_pin} \
    -digits 3 > $reports/top_cts_paths.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew input_pin} \
    -digits 3 > $reports/top_cts_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/top_cts_electrical.txt
report_design_area

save_stage $::env(STAGE)
