# Top floorplan

source $::env(FLOW_DIR)/load.tcl

proc snap_up {value pitch} {
    expr {ceil($value / $pitch - 1e-6) * $pitch}
}
proc microns {value} {
    expr {$value / double($::dbu)}
}
proc units {value} {
    expr {round($value * $::dbu)}
}

# Look up the cell site
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} break
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

# Find the partitions, pair k holding ports 2k and 2k+1
set names {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(PARTITION)} {
        lappend names [$inst getName]
    }
}
set partitions [lmap name [lsort -dictionary $names] {$block findInst $name}]
if {[llength $partitions] != 4} {
    error "top floorplan: expected four instances of $::env(PARTITION), found [llength $partitions]"
}
set master [[lindex $partitions 0] getMaster]
set partition_width [microns [$master getWidth]]
set partition_height [microns [$master getHeight]]

source $::env(FLOW_DIR)/top_groups.tcl

# Sum the top's own cells, counting each flop as its scan twin, by where they belong
set scan_twin [dict create {*}$::env(SCAN_MAP)]
set members [dict create loop 0 pair0 0 pair1 0 pair2 0 pair3 0 free 0]
set area [dict create loop 0.0 pair0 0.0 pair1 0.0 pair2 0.0 pair3 0.0 free 0.0]
foreach inst [$block getInsts] {
    set cell [$inst getMaster]
    if {[$cell isBlock]} continue
    if {[dict exists $scan_twin [$cell getName]]} {
        set cell [[ord::get_db] findMaster [dict get $scan_twin [$cell getName]]]
    }
    set group [cell_group $inst]
    dict incr members $group
    dict set area $group [expr {[dict get $area $group] + [microns [$cell getWidth]] * [microns [$cell getHeight]]}]
}
set cell_area [tcl::mathop::+ {*}[dict values $area]]
dict for {group value} $area {
    puts [format "top floorplan: %-5s %5d cells %9.0f um2" $group [dict get $members $group] $value]
}

# The partitions' supply straps on TopMetal1 and their north pins, in the partition's own frame
set pitch $::env(TOP_PDN_TM1_PITCH)
set straps [dict create VDD {} VSS {}]
set north_left $partition_width
set north_right 0.0
foreach mterm [$master getMTerms] {
    set type [$mterm getSigType]
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL"} continue
            set x0 [microns [$box xMin]]
            set x1 [microns [$box xMax]]
            if {$type in {POWER GROUND}} {
                if {[$layer getName] eq "TopMetal1" && [$box getDY] > [$box getDX]} {
                    dict lappend straps [$mterm getName] [expr {($x0 + $x1) / 2.0}]
                }
            } elseif {abs([microns [$box yMax]] - $partition_height) < 1e-3} {
                set north_left [expr {min($north_left, $x0)}]
                set north_right [expr {max($north_right, $x1)}]
            }
        }
    }
}
if {$north_right <= $north_left} {
    error "top floorplan: $::env(PARTITION) has no pins on its north edge"
}
puts [format "top floorplan: north pins of %s from %.2f to %.2f um of its %.2f um width" $::env(PARTITION) \
    $north_left $north_right $partition_width]

# A mirrored partition's straps must fall on the same pitch as an unmirrored one's: each supply's straps must be
# symmetric about the partition's middle, modulo the pitch
proc residue {value pitch} {
    set r [expr {fmod($value, $pitch)}]
    if {$r < 0} {
        set r [expr {$r + $pitch}]
    }
    if {$pitch - $r < 1e-3} {
        set r 0.0
    }
    return $r
}
dict for {net centres} $straps {
    if {[llength $centres] == 0} {
        error "top floorplan: $::env(PARTITION) has no TopMetal1 straps of $net"
    }
    foreach centre $centres {
        if {[residue [expr {$partition_width - 2.0 * $centre}] $pitch] > 1e-3} {
            error [format "top floorplan: the %s strap at %.3f um of %s does not meet the top's pitch when mirrored" \
                $net $centre $::env(PARTITION)]
        }
    }
}

# Width from the partition row. Each partition starts a whole number of TopMetal1 pitches after the one before, so
# that the top's straps below and above the row continue the partitions' own.
set channel [snap_up [expr {[snap_up $partition_width $pitch] - $partition_width}] $site_width]
if {$channel > $::env(TOP_CHANNEL_MAX)} {
    error [format "top floorplan: channels of %.2f um at a partition width of %.2f um, over %s um" $channel \
        $partition_width $::env(TOP_CHANNEL_MAX)]
}
puts [format "top floorplan: channels of %.2f um" $channel]
set side $::env(TOP_SIDE_MARGIN)

# Pin strip: a margin for the pins' wires, then rows for the link ports' buffers and an empty row below the
# partitions, because a rail on their edge would run into their own first rail
set margin [snap_up $::env(TOP_PORT_MARGIN) $row_height]
set strip [expr {$margin + ($::env(TOP_PORT_ROWS) + 1) * $row_height}]
set die_width [snap_up [expr {2 * $side + 4 * $partition_width + 3 * $channel}] $site_width]
set core_width [expr {$die_width - 2 * $side}]

# Orientations: pairs 1 and 2 turn their north pins away from the middle of the die, and pairs 0 and 3 turn theirs
# towards pairs 1 and 2, so that the pins of pairs 0 and 1 and those of pairs 2 and 3 each make one group and the
# partitions' edge between the groups is free for the loop fence
set pins_west [expr {$north_left + $north_right < $partition_width}]
set orients {R0 MY R0 MY}
if {$pins_west} {
    set orients {MY R0 MY R0}
}
set lefts {}
set pin_spans {}
foreach index {0 1 2 3} orient $orients {
    set x [expr {$side + $index * round(($partition_width + $channel) / $site_width) * $site_width}]
    lappend lefts $x
    if {$orient eq "R0"} {
        lappend pin_spans [list [expr {$x + $north_left}] [expr {$x + $north_right}]]
    } else {
        lappend pin_spans [list [expr {$x + $partition_width - $north_right}] [expr {$x + $partition_width - $north_left}]]
    }
}

# Routing bands over the two pin groups, each reaching beyond its pins by an overhang for the wires that turn there
set overhang $::env(TOP_BAND_OVERHANG)
set band_spans {}
foreach {first second} {0 1 2 3} {
    set left [expr {max($side, [lindex $pin_spans $first 0] - $overhang)}]
    set right [expr {min($die_width - $side, [lindex $pin_spans $second 1] + $overhang)}]
    lappend band_spans [list [expr {floor($left / $site_width) * $site_width}] [snap_up $right $site_width]]
}

# Size by the placed cells, which repair makes larger than the synthesized ones
set growth $::env(TOP_REPAIR_GROWTH)
set density [expr {$::env(TOP_UTILIZATION) / 100.0}]

# Loop fence: the logic band's whole height over the partitions' free edge between the two bands, and above the bands
# a wider part, reaching over both alike, that gives the fence its area at its density. The logic band's height is
# set so that the die stays within its area goal, and must hold a routing band with the tallest crossbar strip.
set band [snap_up $::env(TOP_ROUTING_BAND) $row_height]
set logic_height [snap_up $::env(TOP_LOGIC_HEIGHT) $row_height]
set gap_left [expr {[lindex $band_spans 0 1] + $::env(TOP_FENCE_GAP)}]
set gap_right [expr {[lindex $band_spans 1 0] - $::env(TOP_FENCE_GAP)}]
set fence_area [expr {[dict get $area loop] / $::env(TOP_LOOP_DENSITY)}]
set upper_width [expr {($fence_area - ($gap_right - $gap_left) * $band) / ($logic_height - $band)}]
set reach [expr {max(0.0, round(($upper_width - ($gap_right - $gap_left)) / 2.0 / $site_width) * $site_width)}]
set slice_width [expr {min([lindex $band_spans 0 1] - [lindex $band_spans 0 0], [lindex $band_spans 1 1] - [lindex $band_spans 1 0]) / 2.0 - $reach}]
set slice_area [tcl::mathfunc::max {*}[lmap group {pair0 pair1 pair2 pair3} {dict get $area $group}]]
set slice_height [snap_up [expr {$slice_area * $growth / $density / $slice_width}] $row_height]
set utilization_height [expr {$cell_area * $growth / $density / $core_width}]
if {$logic_height < $band + $slice_height || $logic_height < $utilization_height} {
    error [format "top floorplan: a logic band of %.2f um holds neither a routing band and crossbar strip of %.2f um nor %.2f um for %s%%" \
        $logic_height [expr {$band + $slice_height}] $utilization_height $::env(TOP_UTILIZATION)]
}
puts [format "top floorplan: logic band %.2f um; loop fence %.2f um wide over the partitions and %.2f um wide above the routing bands" \
    $logic_height [expr {$gap_right - $gap_left}] [expr {$gap_right - $gap_left + 2 * $reach}]]

# Heights from south to north: pin strip, partitions, an empty row, logic band
set core_bottom [expr {$strip + [snap_up $partition_height $row_height]}]
set logic_bottom [expr {$core_bottom + $row_height}]
set core_top [expr {$logic_bottom + $logic_height}]
set die_height [expr {$core_top + [snap_up $::env(TOP_NORTH_MARGIN) $row_height]}]
puts [format "top floorplan: die %.2f x %.2f um (%.2f to 1), %.0f um2" $die_width $die_height \
    [expr {$die_width / $die_height}] [expr {$die_width * $die_height}]]

initialize_floorplan -site $::env(PLACE_SITE) -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $side $margin [expr {$die_width - $side}] $core_top]
source $::env(FLOW_DIR)/tracks.tcl

# Keep rows in the pin strip and the logic band only, so nothing is placed beside the partitions. The first row above
# them stays empty too, because its lower rail would lie on the partitions' edge.
set removed 0
foreach row [$block getRows] {
    set y [lindex [$row getOrigin] 1]
    if {$y >= [units [expr {$strip - $row_height}]] - 1 && $y < [units $logic_bottom] - 1} {
        odb::dbRow_destroy $row
        incr removed
    }
}
puts "top floorplan: $removed rows beside the partitions removed"

# Keep the pin strip for the link ports' buffers
set ports [odb::dbRegion_create $block ports]
odb::dbBox_create $ports [units $side] [units $margin] [units [expr {$die_width - $side}]] [units [expr {$strip - $row_height}]]
puts [format "top floorplan: pin strip rows from %.2f to %.2f um" $margin [expr {$strip - $row_height}]]

# Place the partitions, pair k from west to east
foreach inst $partitions x $lefts orient $orients span $pin_spans {
    place_macro -macro_name [$inst getName] -location [list $x $strip] -orientation $orient
    $inst setPlacementStatus FIRM
    puts [format "top floorplan: %s at (%.2f, %.2f) %s, north pins from %.2f to %.2f um" [$inst getName] \
        [microns [[$inst getBBox] xMin]] [microns [[$inst getBBox] yMin]] $orient {*}$span]
}

# Block the channels between the partitions, which hold no logic
foreach left [lrange $partitions 0 end-1] right [lrange $partitions 1 end] {
    odb::dbBlockage_create $block [[$left getBBox] xMax] [units $strip] [[$right getBBox] xMin] [units $core_bottom]
}

# Let only repeaters into the routing bands
set band_top [expr {$logic_bottom + $band}]
foreach span $band_spans {
    set band_box [odb::dbBlockage_create $block [units [lindex $span 0]] [units $logic_bottom] [units [lindex $span 1]] [units $band_top]]
    $band_box setSoft
    puts [format "top floorplan: routing band (%.2f, %.2f) to (%.2f, %.2f), repeaters only" [lindex $span 0] $logic_bottom \
        [lindex $span 1] $band_top]
}

# Mark out the loop fence in two boxes
set gap_left [expr {round($gap_left / $site_width) * $site_width}]
set gap_right [expr {round($gap_right / $site_width) * $site_width}]
set loop [odb::dbRegion_create $block loop]
odb::dbBox_create $loop [units $gap_left] [units $logic_bottom] [units $gap_right] [units $band_top]
odb::dbBox_create $loop [units [expr {$gap_left - $reach}]] [units $band_top] [units [expr {$gap_right + $reach}]] [units $core_top]
puts [format "top floorplan: loop fence (%.2f, %.2f) to (%.2f, %.2f) and (%.2f, %.2f) to (%.2f, %.2f)" $gap_left $logic_bottom \
    $gap_right $band_top [expr {$gap_left - $reach}] $band_top [expr {$gap_right + $reach}] $core_top]

# Mark out a strip for each pair's two crossbar outputs above its half of the routing band: the outer pairs' from
# the band's outer end to the channel between the pairs, the inner pairs' from there to the loop fence
foreach index {0 1 2 3} {
    set span [lindex $band_spans [expr {$index / 2}]]
    set west_of_channel [lindex $partitions [expr {$index < 2 ? 0 : 2}]]
    set middle [expr {round(([microns [[$west_of_channel getBBox] xMax]] + $channel / 2.0) / $site_width) * $site_width}]
    if {$index % 2 == 0} {
        set left [lindex $span 0]
        set right $middle
    } else {
        set left $middle
        set right [lindex $span 1]
    }
    if {$index == 1} {
        set right [expr {$right - $reach}]
    } elseif {$index == 2} {
        set left [expr {$left + $reach}]
    }
    set group pair$index
    set slice_height [snap_up [expr {[dict get $area $group] * $growth / $density / ($right - $left)}] $row_height]
    set slice_height [expr {max($slice_height, 4 * $row_height)}]
    set slice [odb::dbRegion_create $block crossbar$index]
    odb::dbBox_create $slice [units $left] [units $band_top] [units $right] [units [expr {$band_top + $slice_height}]]
    puts [format "top floorplan: crossbar outputs %d and %d in (%.2f, %.2f) to (%.2f, %.2f)" \
        [expr {2 * $index}] [expr {2 * $index + 1}] $left $band_top $right [expr {$band_top + $slice_height}]]
}

# Placeable area: rows less the routing bands and the blocked channels
set placeable 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [microns [$box yMin]]
    if {$y < $logic_bottom - 1e-3} continue
    set placeable [expr {$placeable + [microns [$box getDX]] * [microns [$box getDY]]}]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[microns [$box yMin]] < $logic_bottom - 1e-3} continue
    set placeable [expr {$placeable - [microns [$box getDX]] * [microns [$box getDY]]}]
}
puts [format "top floorplan: placeable %.0f um2, %.1f%% by synthesis and %.1f%% by %.2f times that" \
    $placeable [expr {100.0 * $cell_area / $placeable}] [expr {100.0 * $cell_area * $growth / $placeable}] $growth]

save_stage $::env(STAGE)
