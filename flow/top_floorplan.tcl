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

# Partition row: pairs 0 and 1 west of a centre column, pairs 2 and 3 east of it. Each partition starts a whole
# number of TopMetal1 pitches after the one before, so that the top's straps below and above the row continue the
# partitions' own; the narrow channels between pairs 0 and 1 and between pairs 2 and 3 follow from that.
set pitch $::env(TOP_PDN_TM1_PITCH)
set channel [snap_up [expr {[snap_up $partition_width $pitch] - $partition_width}] $site_width]
if {$channel > $::env(TOP_CHANNEL_MAX)} {
    error [format "top floorplan: channels of %.2f um at a partition width of %.2f um, over %s um" $channel \
        $partition_width $::env(TOP_CHANNEL_MAX)]
}
puts [format "top floorplan: channels of %.2f um" $channel]
set side $::env(TOP_SIDE_MARGIN)

# Size by the placed cells, which repair makes larger than the synthesized ones
set growth $::env(TOP_REPAIR_GROWTH)
set density [expr {$::env(TOP_UTILIZATION) / 100.0}]

# Loop fence: upright in the centre column, against the routing band that brings the partitions' north pins to it
set fence_area [expr {[dict get $area loop] / $::env(TOP_LOOP_DENSITY)}]
set fence_width [snap_up [expr {sqrt($fence_area / $::env(TOP_LOOP_ASPECT))}] $site_width]
set fence_height [snap_up [expr {$fence_area / $fence_width}] $row_height]
if {$fence_height > $partition_height} {
    error [format "top floorplan: a loop fence of %.0f um is taller than the partitions" $fence_height]
}

# Centre column: the fence with a halo on both sides, widened to the next TopMetal1 pitch
set halo $::env(TOP_COLUMN_HALO)
set column [expr {$channel + ceil(($fence_width + 2 * $halo - $channel) / $pitch - 1e-6) * $pitch}]
puts [format "top floorplan: centre column %.2f um wide for a loop fence of %.0f x %.0f um" $column $fence_width $fence_height]

# Pin strip: a margin for the pins' wires, then rows for the link ports' buffers and an empty row below the
# partitions, because a rail on their edge would run into their own first rail
set margin [snap_up $::env(TOP_PORT_MARGIN) $row_height]
set strip [expr {$margin + ($::env(TOP_PORT_ROWS) + 1) * $row_height}]
set die_width [snap_up [expr {2 * $side + 4 * $partition_width + 2 * $channel + $column}] $site_width]
set core_width [expr {$die_width - 2 * $side}]

# Heights from south to north: pin strip, partitions, routing band, and a logic band as tall as the highest
# crossbar strip, whose cells sit over their pair
set core_bottom [expr {$strip + [snap_up $partition_height $row_height]}]
set band [snap_up $::env(TOP_ROUTING_BAND) $row_height]
set logic_bottom [expr {$core_bottom + $band}]
set pair_width [expr {$partition_width + $channel}]
set slice_density [expr {$density / $growth}]
set logic_height [expr {4 * $row_height}]
foreach index {0 1 2 3} {
    set logic_height [expr {max($logic_height, [snap_up [expr {[dict get $area pair$index] / $slice_density / $pair_width}] $row_height])}]
}
set core_top [expr {$logic_bottom + $logic_height}]
set die_height [expr {$core_top + [snap_up $::env(TOP_NORTH_MARGIN) $row_height]}]
puts [format "top floorplan: logic band %.2f um above a routing band of %.2f um" $logic_height $band]
puts [format "top floorplan: die %.2f x %.2f um (%.2f to 1), %.3f mm2" $die_width $die_height \
    [expr {$die_width / $die_height}] [expr {$die_width * $die_height / 1e6}]]

initialize_floorplan -site $::env(PLACE_SITE) -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $side $margin [expr {$die_width - $side}] $core_top]
source $::env(FLOW_DIR)/tracks.tcl

# Place the partitions, pair k from west to east, with the centre column between pairs 1 and 2
set index 0
foreach inst $partitions {
    set x [expr {$side + $index * round($pair_width / $site_width) * $site_width}]
    if {$index >= 2} {
        set x [expr {$x + round(($column - $channel) / $site_width) * $site_width}]
    }
    place_macro -macro_name [$inst getName] -location [list $x $strip] -orientation R0
    $inst setPlacementStatus FIRM
    puts [format "top floorplan: %s at (%.2f, %.2f)" [$inst getName] $x $strip]
    incr index
}
set column_left [microns [[[lindex $partitions 1] getBBox] xMax]]
set column_right [microns [[[lindex $partitions 2] getBBox] xMin]]

# Keep rows in the pin strip, the centre column, the routing band and the logic band only. The band's first row
# stays empty, because its lower rail would lie on the partitions' edge; in the column the rows keep the halo
# clear of the partitions.
set row_left [expr {ceil(($column_left + $halo - $side) / $site_width) * $site_width + $side}]
set row_sites [expr {int(floor(($column_right - $halo - $row_left) / $site_width))}]
set removed 0
set kept 0
foreach row [$block getRows] {
    set y [lindex [$row getOrigin] 1]
    if {$y >= [units [expr {$strip - $row_height}]] - 1 && $y < [units [expr {$core_bottom + $row_height}]] - 1} {
        set orient [$row getOrient]
        set name [$row getName]
        odb::dbRow_destroy $row
        incr removed
        if {$y >= [units $strip] - 1 && $y < [units [expr {$core_bottom - $row_height}]]} {
            odb::dbRow_create $block ${name}_column $site [units $row_left] $y $orient HORIZONTAL $row_sites [$site getWidth]
            incr kept
        }
    }
}
puts "top floorplan: $removed rows beside the partitions removed, $kept kept in the centre column"

# Keep the pin strip for the link ports' buffers
set ports [odb::dbRegion_create $block ports]
odb::dbBox_create $ports [units $side] [units $margin] [units [expr {$die_width - $side}]] [units [expr {$strip - $row_height}]]
puts [format "top floorplan: pin strip rows from %.2f to %.2f um" $margin [expr {$strip - $row_height}]]

# Block the narrow channels, which hold no logic
foreach {left right} [list [lindex $partitions 0] [lindex $partitions 1] [lindex $partitions 2] [lindex $partitions 3]] {
    odb::dbBlockage_create $block [[$left getBBox] xMax] [units $strip] [[$right getBBox] xMin] [units $core_bottom]
}

# Let only repeaters into the routing band
set band_box [odb::dbBlockage_create $block [units $side] [units $core_bottom] [units [expr {$die_width - $side}]] [units $logic_bottom]]
$band_box setSoft
puts [format "top floorplan: routing band from %.2f to %.2f um, repeaters only" $core_bottom $logic_bottom]

# Mark out the loop fence at the top of the centre column, against the band
set fence_left [expr {$row_left + round(($row_sites * $site_width - $fence_width) / 2.0 / $site_width) * $site_width}]
set fence_right [expr {$fence_left + $fence_width}]
set fence_top [expr {$core_bottom - $row_height}]
set fence_bottom [expr {$fence_top - $fence_height}]
set loop [odb::dbRegion_create $block loop]
odb::dbBox_create $loop [units $fence_left] [units $fence_bottom] [units $fence_right] [units $fence_top]
puts [format "top floorplan: loop fence (%.2f, %.2f) to (%.2f, %.2f)" $fence_left $fence_bottom $fence_right $fence_top]

# Keep the logic of no single group in the column below the fence
set free [odb::dbRegion_create $block free]
odb::dbBox_create $free [units $row_left] [units $strip] [units [expr {$row_left + $row_sites * $site_width}]] [units $fence_bottom]
puts [format "top floorplan: free logic in the column below %.2f um" $fence_bottom]

# Mark out a strip above each pair for its two crossbar outputs, reaching to the middle of the channel beside it
# and to the centre column's edge
set index 0
foreach inst $partitions {
    set box [$inst getBBox]
    set left [expr {$index == 0 ? $side : ($index == 2 ? $column_right : [microns [$box xMin]] - $channel / 2.0)}]
    set right [expr {$index == 3 ? $die_width - $side : ($index == 1 ? $column_left : [microns [$box xMax]] + $channel / 2.0)}]
    set left [expr {round($left / $site_width) * $site_width}]
    set right [expr {round($right / $site_width) * $site_width}]
    set slice_height [snap_up [expr {[dict get $area pair$index] / $slice_density / ($right - $left)}] $row_height]
    set slice_height [expr {max($slice_height, 4 * $row_height)}]
    set slice [odb::dbRegion_create $block crossbar$index]
    odb::dbBox_create $slice [units $left] [units $logic_bottom] [units $right] [units [expr {$logic_bottom + $slice_height}]]
    puts [format "top floorplan: crossbar outputs %d and %d in (%.2f, %.2f) to (%.2f, %.2f)" \
        [expr {2 * $index}] [expr {2 * $index + 1}] $left $logic_bottom $right [expr {$logic_bottom + $slice_height}]]
    incr index
}

# Placeable area: the centre column's rows and the logic band's rows
set placeable [expr {$row_sites * $site_width * ($core_bottom - $row_height - $strip) + $core_width * $logic_height}]
puts [format "top floorplan: placeable %.0f um2, %.1f%% by synthesis and %.1f%% by %.2f times that" \
    $placeable [expr {100.0 * $cell_area / $placeable}] [expr {100.0 * $cell_area * $growth / $placeable}] $growth]

save_stage $::env(STAGE)
