# Global placement

source $::env(FLOW_DIR)/load.tcl

# Hold each SRAM's read data register beside its pin while the rest is spread.
# The read access leaves about 1.5 ns for that wire and the register's setup, and the placer
# would otherwise pull the register towards the crossbar pins on the north edge.
set row_height 3.78
set site_width 0.48
set halo $::env(MACRO_HALO)
set core [$block getCoreArea]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_left [expr {[$core xMin] / double($dbu)}]
set anchored {}
foreach macro [$block getInsts] {
    if {[[$macro getMaster] getName] ne $::env(SRAM_NAME)} continue
    set box [$macro getBBox]
    foreach term [$macro getITerms] {
        set pin [[$term getMTerm] getName]
        if {![string match B_DOUT* $pin] || [$term getNet] eq "NULL"} continue
        set ends [get_fanout -from [get_pins [$macro getName]/$pin] -endpoints_only -flat]
        if {[llength $ends] != 1} {
            error "place: [$macro getName]/$pin reaches [llength $ends] register inputs, expected the XO register alone"
        }
        set flop [$block findInst [get_full_name [get_cells -of_objects [lindex $ends 0]]]]
        set width [expr {[[$flop getMaster] getWidth] / double($dbu)}]
        set pin_box [$term getBBox]
        set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
        set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]

        # Step out of the macro's keep-out on the side that holds the pin
        if {[$pin_box xMin] >= [$box xMax] - 1} {
            set x [expr {[$box xMax] / double($dbu) + $halo}]
            set y $pin_y
        } elseif {[$pin_box xMax] <= [$box xMin] + 1} {
            set x [expr {[$box xMin] / double($dbu) - $halo - $width}]
            set y $pin_y
        } elseif {[$pin_box yMax] <= [$box yMin] + 1} {
            set x [expr {$pin_x - $width / 2.0}]
            set y [expr {[$box yMin] / double($dbu) - $halo - $row_height}]
        } else {
            set x [expr {$pin_x - $width / 2.0}]
            set y [expr {[$box yMax] / double($dbu) + $halo}]
        }
        set x [expr {$core_left + round(($x - $core_left) / $site_width) * $site_width}]
        set y [expr {$core_bottom + round(($y - $core_bottom) / $row_height) * $row_height}]
        $flop setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $flop setPlacementStatus FIRM
        lappend anchored $flop
    }
}
puts "place: [llength $anchored] read data registers held beside their SRAM pins"

# Hold each root clock gate, one with more loads than a cluster of the tree, two rows below the core's top edge
# under the north pins that reach its enable, until the tree is built. Those pins get 30% of the period here,
# less the tree's delay below the gate, so the wire to the gate must be short, and the tree builder would
# otherwise move the gate to the middle of its loads.
set core_top [expr {[$core yMax] / double($dbu)}]
set clock_net [[$block findBTerm clk] getNet]
set held 0
foreach term [$clock_net getITerms] {
    set gate [$term getInst]
    if {[[$gate getMaster] getName] ne $::env(CLOCK_GATE_CELL)} continue
    if {[llength [[[$gate findITerm GCLK] getNet] getITerms]] <= $::env(CTS_CLUSTER_SIZE) + 1} continue
    set pins_x {}
    foreach start [get_fanin -to [get_pins [$gate getName]/GATE] -startpoints_only -flat] {
        set port [$block findBTerm [get_full_name $start]]
        if {$port eq "NULL" || [get_full_name $start] in $::env(TEST_CONTROL_PORTS)} continue
        set box [$port getBBox]
        if {[$box yMax] == [[$block getDieArea] yMax]} {
            lappend pins_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        }
    }
    if {[llength $pins_x] == 0} continue
    set x [expr {[tcl::mathop::+ {*}$pins_x] / [llength $pins_x] + 10.0 * $held}]
    incr held
    set x [expr {$core_left + round(($x - $core_left) / $site_width) * $site_width}]
    set y [expr {$core_bottom + floor(($core_top - $core_bottom) / $row_height - 2) * $row_height}]
    set y_dbu [expr {round($y * $dbu)}]
    foreach row [$block getRows] {
        if {[lindex [$row getOrigin] 1] == $y_dbu} {
            $gate setOrient [$row getOrient]
        }
    }
    $gate setLocation [expr {round($x * $dbu)}] $y_dbu
    $gate setPlacementStatus FIRM
    puts [format "place: root clock gate %s held at (%.2f, %.2f) under %d north pins" [$gate getName] $x $y [llength $pins_x]]
}

# Spread the cells, with timing and routability driving the density
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1
foreach flop $anchored {
    $flop setPlacementStatus PLACED
}

# Buffer long wires and the constant test nets, fix slew, capacitance and fanout, then legalize
estimate_parasitics -placement
repair_design -case_ports
detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
detailed_placement
global_connect
check_placement -verbose

source $::env(FLOW_DIR)/placed_checks.tcl
save_stage $::env(STAGE)
