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

# Place the north pins as one group at the west end of the edge, two tracks apart, the clock in the middle of the
# shared ones. The top mirrors every other partition, so that the groups of two neighbours meet and the rest of
# their north edges is free for the top's logic.
set north [concat $north_port0 $north_common $north_port1]
set north_pitch $::env(PIN_NORTH_PITCH)
set north_left [expr {ceil(($die_left + $edge_space) / $pitch) * $pitch}]
set north_right [expr {$north_left + ([llength $north] - 1) * $north_pitch}]
if {$north_right > $die_right - $edge_space} {
    error "pins: [llength $north] north pins at $north_pitch um do not fit the edge"
}
set index 0
foreach name $north {
    place_pin -pin_name $name -layer $layer -location [list [expr {$north_left + $index * $north_pitch}] $die_top] \
        -pin_size {0.30 1.00} -force_to_die_boundary
    incr index
}
puts [format "pins: north pins from %.2f to %.2f um" $north_left $north_right]

# Feed-through channel: east of the north pins, the partition's top rows are given up and Metal2 to Metal5 are left
# to the top, whose loop fence stands over this edge and whose wires between the two halves of the die cross it.
# The rows there are cut short at the channel, and obstructions keep the partition's own routes out of it.
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]
set core [$block getCoreArea]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set channel_left [expr {ceil(($north_right + $::env(FEEDTHROUGH_CLEARANCE)) / $site_width) * $site_width}]
set channel_bottom [expr {$core_bottom + floor(($die_top - $::env(FEEDTHROUGH_HEIGHT) - $core_bottom) / $row_height) * $row_height}]
set cut 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= round($channel_bottom * $dbu) + 1} continue
    set site [$row getSite]
    set name [$row getName]
    set origin [$row getOrigin]
    set orient [$row getOrient]
    set sites [expr {int(round(($channel_left - [lindex $origin 0] / double($dbu)) / $site_width))}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]
    incr cut
}
# The channel begins a micron above the row edge, clear of the rail that the last whole row keeps there and its vias
set channel_bottom [expr {$channel_bottom + 1.0}]
foreach layer {Metal2 Metal3 Metal4 Metal5} {
    odb::dbObstruction_create $block [$tech findLayer $layer] [expr {round($channel_left * $dbu)}] \
        [expr {round($channel_bottom * $dbu)}] [expr {round($die_right * $dbu)}] [expr {round($die_top * $dbu)}]
}
set file [open $::env(LEVEL_DIR)/feedthrough.txt w]
puts $file [format "%.3f %.3f %.3f %.3f" $channel_left $channel_bottom $die_right $die_top]
close $file
puts [format "pins: feed-through channel (%.2f, %.2f) to (%.2f, %.2f) on Metal2 to Metal5, %d rows cut short" \
    $channel_left $channel_bottom $die_right $die_top $cut]

save_stage $::env(STAGE)
