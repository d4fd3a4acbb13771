# Top timing repair on the routed layout

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/top_balance.tcl
set reports $::env(LEVEL_DIR)/reports
file mkdir $reports

# Take the fill out, so that the repair has room
remove_fillers

# Time the routed wires as extracted
source $::env(FLOW_DIR)/top_extract.tcl
report_corner_slacks "top eco: before repair"

# Pad the clocks of the partitions that the routed chains clock early up to the latest one
set partition_clocks [partition_clock_pins]
puts "top eco: [pad_early_partitions $partition_clocks {}] pads at the partitions' pins"

# Balance the clocks again on the extracted wires, because the balance of the tree stage rests on estimates. Aim
# against the latest partition, and clock the top's registers a little later, because the partitions' link inputs
# keep less hold margin than their link outputs.
set register_clocks [register_clock_pins clk]
set tree_delay [partition_tree_delay]
set trunk_loads [lmap pin $partition_clocks {string cat [get_full_name [get_cells -of_objects $pin]] _clock_0}]
set latest_clock [lindex $partition_clocks 0]
foreach pin $partition_clocks {
    if {[get_property $pin arrival_max_rise] > [get_property $latest_clock arrival_max_rise]} {
        set latest_clock $pin
    }
}
set offset [expr {$tree_delay + $::env(TOP_CLOCK_LINK_MARGIN)}]
lassign [balance_partitions $partition_clocks [list $latest_clock] $register_clocks $offset $trunk_loads {}] pads chain
puts [format "top eco: %d pads at the partitions and %d buffers ahead of the registers of clk, at %.3f ns against\
    %.3f ns at the latest partition's pin and %.3f ns in it" \
    $pads $chain [mean_arrival $register_clocks] [mean_arrival [list $latest_clock]] $tree_delay]
lassign [crossing_clock_pins] clk_side axi_side
set chain [balance_chain axi_clk axi_clk_delay "" $clk_side $axi_side 0.0 {}]
puts [format "top eco: %d buffers ahead of axi_clk, crossing registers at %.3f ns on clk and %.3f ns on axi_clk" \
    $chain [mean_arrival $clk_side] [mean_arrival $axi_side]]
report_corner_slacks "top eco: balanced"
detailed_placement

# Repair setup and hold on the extracted wires and route what changed, with the router's own repair of routed timing,
# which extracts and routes in rounds and undoes a round that loses. The tools include names it.
if {$::env(TOP_ECO_REPAIR) eq ""} {
    error "top eco: TOP_ECO_REPAIR names no repair of routed timing"
}
{*}$::env(TOP_ECO_REPAIR)

# Time the repaired layout on wires extracted and scaled as sign-off reads them, and size up and buffer the paths
# that still miss. The routed repair reads the wires at the rules' nominal capacitance, where the slow corner has
# 1.12 times as much, and it sizes cells down on paths that it reads as met: one NOR gate taken down to the smallest
# size on a 443 um net of the loop missed by 0.202 ns at the final stage. Sizing alone left a crossbar path with
# 2 mm of wire behind two small buffers 0.103 ns short. The incremental route below wires the new buffers.
source $::env(FLOW_DIR)/top_extract.tcl
report_corner_slacks "top eco: repaired"
global_route -start_incremental
repair_timing -setup -setup_margin $::env(TOP_ECO_SIZE_MARGIN) -sequence {size buffer} -skip_size_down
report_corner_slacks "top eco: sized"

# Remove the buffers that the repair left without loads. Repair slew and capacitance once more with margins, because
# the repair reads the wires at the rules' nominal capacitance and sign-off a little more, which put a buffer 4 fF
# over its limit. Then route what changed.
source $::env(FLOW_DIR)/dead_cells.tcl
lassign [remove_dead_cells $block] removed touched
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
repair_design -slew_margin $::env(TOP_ROUTED_SLEW_MARGIN) -cap_margin $::env(TOP_ROUTED_CAP_MARGIN)
detailed_placement
global_route -end_incremental
detailed_route -output_drc $reports/top_eco_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
puts "top eco: $removed cells removed that drove nothing, [llength $touched] nets routed again"
check_antennas

# Put a repeater halfway to each load of a test-pin tree that lies beyond the reach of its driver, because repair
# leaves nets held constant alone: a leaf of the scan_mode tree reached a clock gate 1.24 mm away with 0.885 ns of
# slew against the limit of 0.75 ns
proc split_far_loads {pattern master_name reach} {
    set master [[ord::get_db] findMaster $master_name]
    set limit [expr {$reach * [$::block getDefUnits]}]
    set added 0
    foreach net [$::block getNets] {
        if {![string match $pattern [$net getName]]} continue
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver $term
            }
        }
        if {$driver eq ""} continue
        set box [$driver getBBox]
        set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]

        # The trees are kept from repair, so lift the hold on the net and the load while they change and set it again
        set kept [$net isDoNotTouch]
        $net setDoNotTouch 0
        foreach term [$net getITerms] {
            if {$term eq $driver} continue
            set box [$term getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {abs($x - $driver_x) + abs($y - $driver_y) <= $limit} continue
            set load [$term getInst]
            set load_kept [$load isDoNotTouch]
            $load setDoNotTouch 0
            set name [$net getName]_far_$added
            set buffer [odb::dbInst_create $::block $master $name]
            set far_net [odb::dbNet_create $::block ${name}_output]
            $term disconnect
            $term connect $far_net
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $far_net
            $buffer setLocation [expr {($x + $driver_x) / 2}] [expr {($y + $driver_y) / 2}]
            $buffer setPlacementStatus PLACED
            $buffer setDoNotTouch $kept
            $far_net setDoNotTouch $kept
            $load setDoNotTouch $load_kept
            incr added
        }
        $net setDoNotTouch $kept
    }
    return $added
}

# Repair slew and capacitance once more on the wires as routed, read as the final stage reads them, because the last
# repair placed its buffers and sizes on estimated wires: one buf_1 that it placed drove 304.7 fF in sign-off against
# its limit of 300 fF. Then route what changed.
source $::env(FLOW_DIR)/top_extract.tcl
global_route -start_incremental
set repeaters [split_far_loads scan_*_tree_*output $::env(TOP_SCAN_BUFFER) 400]
puts "top eco: $repeaters repeaters halfway to far loads of the test-pin trees"
repair_design -slew_margin $::env(TOP_ROUTED_SLEW_MARGIN) -cap_margin $::env(TOP_ROUTED_CAP_MARGIN)
detailed_placement
global_route -end_incremental
detailed_route -output_drc $reports/top_eco_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
check_antennas

# Fail on a signal net that has pins to join and no wire
set open {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
        lappend open [$net getName]
    }
}
if {[llength $open] > 0} {
    error "top eco: [llength $open] nets have no wire, such as [lrange $open 0 4]"
}

# Fill the rows again
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

save_stage $::env(STAGE)
