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
