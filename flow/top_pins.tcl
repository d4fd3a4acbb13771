# Top pins

source $::env(FLOW_DIR)/load.tcl

set layer $::env(PIN_LAYER)
set track 0.48
set die [$block getDieArea]
set die_top [expr {[$die yMax] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]

# Put each link pin directly south of its partition's own pin
set north {}
set placed 0
foreach term [$block getBTerms] {
    set name [$term getName]
    if {[$term getSigType] in {POWER GROUND}} continue
    if {![regexp {^(rx|tx)(\d)_(.*)$} $name -> side port rest]} {
        lappend north $name
        continue
    }
    set pair [$block findInst u_pair[expr {$port / 2}]]
    set pin [$pair findITerm $side[expr {$port % 2}]_$rest]
    if {$pin eq "NULL" || [$pin getNet] ne [$term getNet]} {
        error "top pins: $name does not reach pin $side[expr {$port % 2}]_$rest of u_pair[expr {$port / 2}] by a plain wire"
    }
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    place_pin -pin_name $name -layer $layer -location [list $x 0] -pin_size {0.30 1.00} -force_to_die_boundary
    incr placed
}
puts "top pins: $placed link pins under their partitions"

# Order the north pins: AXI4-Lite write channels, clocks and resets in the middle, read channels and test
set write {}
set clocks {clk rst_n axi_clk axi_rst_n}
set read {}
set test {}
foreach name [lsort -dictionary $north] {
    if {$name in $clocks} continue
    if {[regexp {^s_axi_(aw|w|b)} $name]} {
        lappend write $name
    } elseif {[regexp {^s_axi_(ar|r)} $name]} {
        lappend read $name
    } elseif {[regexp {^scan_} $name]} {
        lappend test $name
    } else {
        error "top pins: $name belongs to no north group"
    }
}
set order [concat $write $clocks $read $test]

# Centre the clock on the die, so its trunk starts above the loop fence
set pitch $::env(TOP_NORTH_PIN_PITCH)
set first [expr {$die_right / 2.0 - [llength $write] * $pitch}]
set index 0
foreach name $order {
    set x [expr {round(($first + $index * $pitch) / $track) * $track}]
    place_pin -pin_name $name -layer $layer -location [list $x $die_top] -pin_size {0.30 1.00} -force_to_die_boundary
    incr index
}
puts [format "top pins: %d pins on the north edge from x %.2f to %.2f um, clk at %.2f um" [llength $order] \
    $first [expr {$first + ([llength $order] - 1) * $pitch}] [expr {$first + [llength $write] * $pitch}]]

save_stage $::env(STAGE)
