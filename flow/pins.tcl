# Partition pins

source $::env(FLOW_DIR)/load.tcl

set die [$block getDieArea]
set die_left [expr {[$die xMin] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_bottom [expr {[$die yMin] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]
set layer $::env(PIN_LAYER)
set pitch 0.48

# Spread pins evenly over a span of one edge, each on a routing track
proc spread {names left right y} {
    set count [llength $names]
    set step [expr {($right - $left) / double($count)}]
    set index 0
    foreach name $names {
        set x [expr {round(($left + ($index + 0.5) * $step) / $::pitch) * $::pitch}]
        place_pin -pin_name $name -layer $::layer -location [list $x $y] -pin_size {0.30 1.00} -force_to_die_boundary
        incr index
    }
}

# Read the link order for the south edge
set south {}
set order_file [open $::env(PIN_ORDER)]
foreach line [split [read $order_file] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lappend south $line
}
close $order_file

# Sort the remaining pins by local port for the north edge
set ports [lsort -dictionary [lmap term [$block getBTerms] {$term getName}]]
set north_port0 {}
set north_common {}
set north_port1 {}
foreach name $ports {
    if {[regexp {^(rx|tx)[01]_} $name]} {
        if {$name ni $south} {
            error "pins: link pin $name is missing from $::env(PIN_ORDER)"
        }
    } elseif {$name eq "clk"} {
        continue
    } elseif {[regexp {^[a-z]+0(_|\[|$)} $name]} {
        lappend north_port0 $name
    } elseif {[regexp {^[a-z]+1(_|\[|$)} $name]} {
        lappend north_port1 $name
    } else {
        lappend north_common $name
    }
}
foreach name $south {
    if {$name ni $ports} {
        error "pins: $name of $::env(PIN_ORDER) is no port of $::env(LEVEL)"
    }
}
set north_common [linsert $north_common [expr {[llength $north_common] / 2}] clk]
puts "pins: [llength $south] south, [expr {[llength $north_port0] + [llength $north_common] + [llength $north_port1]}] north"

# Place the link pins, each local port under its own half
set middle [expr {($die_left + $die_right) / 2.0}]
set edge_space $::env(PIN_EDGE_SPACE)
set half [expr {[llength $south] / 2}]
spread [lrange $south 0 [expr {$half - 1}]] [expr {$die_left + $edge_space}] $middle $die_bottom
spread [lrange $south $half end] $middle [expr {$die_right - $edge_space}] $die_bottom

# Place the north pins in proportion, the clock in the middle of the shared ones
set north_count [expr {[llength $north_port0] + [llength $north_common] + [llength $north_port1]}]
set span [expr {$die_right - $die_left - 2 * $edge_space}]
set common_left [expr {$die_left + $edge_space + $span * [llength $north_port0] / double($north_count)}]
set common_right [expr {$die_right - $edge_space - $span * [llength $north_port1] / double($north_count)}]
spread $north_port0 [expr {$die_left + $edge_space}] $common_left $die_top
spread $north_common $common_left $common_right $die_top
spread $north_port1 $common_right [expr {$die_right - $edge_space}] $die_top

save_stage $::env(STAGE)
