# Top antenna repair on the routed layout

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/top_fences.tcl

# The layout tool's own antenna check does not count the Metal4 that joins a partition's input pin ahead of the
# diodes, which the sign-off check does. Each pin that the listing of antenna_nets.tcl names gets a diode of its
# own beside it, and its net is routed again.
set entries {}
set file [open $::env(ANTENNA_NETS)]
foreach line [split [read $file] "\n"] {
    if {[llength $line] == 2} {
        lappend entries $line
    }
}
close $file
puts "top antenna: [llength $entries] pins to protect"

remove_fillers
global_route -start_incremental

# Lift the logic that the routed repair legalized into the routing band, which holds only repeaters and diodes
lift_band_logic

# Put each diode in the row nearest the pin
set diode_master [[ord::get_db] findMaster $::env(ANTENNA_CELL)]
set index 0
foreach entry $entries {
    lassign $entry net_name pin_name
    set net [$block findNet $net_name]
    set pin [$block findITerm $pin_name]
    if {$net eq "NULL" || $pin eq "NULL" || [$pin getNet] ne $net} {
        error "top antenna: no pin $pin_name on net $net_name"
    }
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest ""
    foreach row [$block getRows] {
        set row_y [lindex [$row getOrigin] 1]
        if {$nearest eq "" || abs($row_y - $y) < abs($nearest - $y)} {
            set nearest $row_y
        }
    }
    set diode [odb::dbInst_create $block $diode_master eco_antenna_$index]
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$diode findITerm A] connect $net
    odb::dbWire_destroy [$net getWire]
    $net setDoNotTouch $kept
    $diode setLocation $x $nearest
    $diode setPlacementStatus PLACED
    incr index
}
detailed_placement
global_connect
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
check_antennas

# Fill the rows again
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

save_stage $::env(STAGE)
