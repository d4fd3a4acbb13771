# Top pins

source $::env(FLOW_DIR)/load.tcl

set layer $::env(PIN_LAYER)
set pitch 0.48
set die [$block getDieArea]
set die_top [expr {[$die yMax] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]

# Put each link pin directly south of its partition's own pin
set north {}
set placed 0
foreach term [$block getBTerms] {
    set name [$term getName]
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

# Spread the rest along the north edge with the clock in the middle
set north [lsort -dictionary $north]
set north [lsearch -all -inline -not -exact $north clk]
set north [linsert $north [expr {[llength $north] / 2}] clk]
set edge_space $::env(PIN_EDGE_SPACE)
set step [expr {($die_right - 2 * $edge_space) / double([llength $north])}]
set index 0
foreach name $north {
    set x [expr {round(($edge_space + ($index + 0.5) * $step) / $pitch) * $pitch}]
    place_pin -pin_name $name -layer $layer -location [list $x $die_top] -pin_size {0.30 1.00} -force_to_die_boundary
    incr index
}
puts "top pins: [llength $north] pins on the north edge"

save_stage $::env(STAGE)
