# Top global route after the clock tree

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/top_fences.tcl

# Add a diode cell at a point and join it to a net, in the given fence if any
set diode_master [[ord::get_db] findMaster $::env(ANTENNA_CELL)]
set diodes 0
proc add_diode {net x y region} {
    set name partition_antenna_$::diodes
    set diode [odb::dbInst_create $::block $::diode_master $name]
    # Lift the hold on a kept net, such as a reset tree's, for the diode alone
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$diode findITerm A] connect $net
    $net setDoNotTouch $kept
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    if {$region ne "NULL"} {
        $region addInst $diode
    }
    incr ::diodes
}

# Find the lowest row above the partitions, where the diodes of their north pins go, and the highest row below them
# in the pin strip, where those of their south pins go
set partition_top 0
set partition_bottom inf
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(PARTITION)} {
        set partition_top [expr {max($partition_top, [[$inst getBBox] yMax])}]
        set partition_bottom [expr {min($partition_bottom, [[$inst getBBox] yMin])}]
    }
}
set diode_row_y inf
set south_row_y -inf
foreach row [$block getRows] {
    set y [lindex [$row getOrigin] 1]
    if {$y >= $partition_top && $y < $diode_row_y} {
        set diode_row_y $y
    }
    if {$y + [[$row getSite] getHeight] <= $partition_bottom && $y > $south_row_y} {
        set south_row_y $y
    }
}
set partition_middle [expr {($partition_top + $partition_bottom) / 2}]

# Put a diode beside each partition input that the top's logic drives, and beside each gate that a partition drives.
# The database's antenna check sees only what the partition's abstract states, while the merged layout can break
# the rule on wires that cross the partition's edge. Pins wired straight to the top's own ports are left out.
set inputs 0
set gates 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(PARTITION)} continue
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} continue
        if {[$term isInputSignal]} {
            set box [$term getBBox]
            if {[$box yMin] < $partition_middle} {
                add_diode $net [expr {([$box xMin] + [$box xMax]) / 2}] $south_row_y [$block findRegion ports]
            } else {
                add_diode $net [expr {([$box xMin] + [$box xMax]) / 2}] $diode_row_y NULL
            }
            incr inputs
        } elseif {[$term isOutputSignal]} {
            foreach sink [$net getITerms] {
                set sink_inst [$sink getInst]
                if {![$sink isInputSignal] || [[$sink_inst getMaster] isBlock]} continue
                lassign [$sink_inst getLocation] x y
                add_diode $net $x $y [$sink_inst getRegion]
                incr gates
            }
        }
    }
}
puts "top groute: $diodes diodes, $inputs at partition inputs and $gates at gates that partitions drive"
global_connect
detailed_placement
check_placement -verbose

# Route on the full track capacity, and stop on any overflow. The routing band was sized without layer adjustments,
# and even 0.3 on Metal2 and 0.15 on Metal3 leave overflow where the crossbar turns up into the logic band.
set reports $::env(LEVEL_DIR)/reports
file mkdir $reports
reserve_fence_tracks
global_route -congestion_report_file $reports/top_groute_congestion.rpt -verbose

# Repair antennas with diodes, kept well under the limits because detailed routing lengthens some wires
repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
check_antennas

# Repair setup on the failing paths only, with the margin of the tree stage, and hold without margin. The margin is added on extracted wires after
# detailed routing, because its buffers crowd the mouths of the channels between the partitions until the
# incremental route overflows there.
estimate_parasitics -global_routing
report_corner_slacks "top groute: before repair"
global_route -start_incremental
set_opt_config -area_per_period $::env(REPAIR_AREA_PER_PERIOD)
repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN) {*}$::env(TOP_ROUTE_REPAIR_OPTIONS)
repair_timing -hold -hold_margin 0
lift_off_partitions
join_fences
detailed_placement
clear_band
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file $reports/top_groute_congestion.rpt

# Report timing on the repaired routes at each corner
estimate_parasitics -global_routing
report_corner_slacks "top groute: after repair"
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew input_pin} \
    -digits 3 > $reports/top_groute_paths.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew input_pin} \
    -digits 3 > $reports/top_groute_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/top_groute_electrical.txt
check_antennas
report_design_area

save_stage $::env(STAGE)
