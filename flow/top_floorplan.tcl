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

# Width from the partition row. Each partition starts a whole number of TopMetal1 pitches after the one before, so
# that the top's straps below and above the row continue the partitions' own.
set pitch $::env(TOP_PDN_TM1_PITCH)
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

# Size by the placed cells, which repair makes larger than the synthesized ones
set growth $::env(TOP_REPAIR_GROWTH)
set density [expr {$::env(TOP_UTILIZATION) / 100.0}]

# Logic band: tall enough for the utilization target over the whole width and for a compact loop fence
set utilization_height [expr {$cell_area * $growth / $density / $core_width}]
set fence_area [expr {[dict get $area loop] / $::env(TOP_LOOP_DENSITY)}]
set fence_height [snap_up [expr {sqrt($fence_area / $::env(TOP_LOOP_ASPECT))}] $row_height]
set fence_width [snap_up [expr {$fence_area / $fence_height}] $site_width]
set logic_height [snap_up [expr {max($utilization_height, $fence_height)}] $row_height]
puts [format "top floorplan: logic band %.1f um, %.1f um for %s%% and %.1f um for the loop fence (%.0f x %.0f um)" \
    $logic_height $utilization_height $::env(TOP_UTILIZATION) $fence_height $fence_width $fence_height]

# Heights from south to north: pin strip, partitions, routing band, logic band
set core_bottom [expr {$strip + [snap_up $partition_height $row_height]}]
set band [snap_up $::env(TOP_ROUTING_BAND) $row_height]
set logic_bottom [expr {$core_bottom + $band}]
set core_top [expr {$logic_bottom + $logic_height}]
set die_height [expr {$core_top + [snap_up $::env(TOP_NORTH_MARGIN) $row_height]}]
puts [format "top floorplan: die %.2f x %.2f um (%.2f to 1)" $die_width $die_height [expr {$die_width / $die_height}]]

initialize_floorplan -site $::env(PLACE_SITE) -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $side $margin [expr {$die_width - $side}] $core_top]
source $::env(FLOW_DIR)/tracks.tcl

# Keep rows in the pin strip, the routing band and the logic band only, so nothing is placed beside the partitions.
# The band's first row stays empty too, because its lower rail would lie on the partitions' edge.
set removed 0
foreach row [$block getRows] {
    set y [lindex [$row getOrigin] 1]
    if {$y >= [units [expr {$strip - $row_height}]] - 1 && $y < [units [expr {$core_bottom + $row_height}]] - 1} {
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
set index 0
foreach inst $partitions {
    set x [expr {$side + $index * round(($partition_width + $channel) / $site_width) * $site_width}]
    place_macro -macro_name [$inst getName] -location [list $x $strip] -orientation R0
    $inst setPlacementStatus FIRM
    puts [format "top floorplan: %s at (%.2f, %.2f)" [$inst getName] $x $strip]
    incr index
}

# Block the channels between the partitions, which hold no logic
foreach left [lrange $partitions 0 end-1] right [lrange $partitions 1 end] {
    odb::dbBlockage_create $block [[$left getBBox] xMax] [units $strip] [[$right getBBox] xMin] [units $core_bottom]
}

# Let only repeaters into the routing band
set band_box [odb::dbBlockage_create $block [units $side] [units $core_bottom] [units [expr {$die_width - $side}]] [units $logic_bottom]]
$band_box setSoft
puts [format "top floorplan: routing band from %.2f to %.2f um, repeaters only" $core_bottom $logic_bottom]

# Mark out a fence for the allocation loop at the middle of the band's south edge, next to the partitions it serves
set fence_left [expr {round(($die_width - $fence_width) / 2.0 / $site_width) * $site_width}]
set fence_right [expr {$fence_left + $fence_width}]
set fence_top [expr {$logic_bottom + min($fence_height, $logic_height)}]
set loop [odb::dbRegion_create $block loop]
odb::dbBox_create $loop [units $fence_left] [units $logic_bottom] [units $fence_right] [units $fence_top]
puts [format "top floorplan: loop fence (%.2f, %.2f) to (%.2f, %.2f)" $fence_left $logic_bottom $fence_right $fence_top]

# Where the fence sets the band's height, give the free logic a column of that height beside it,
# and keep only low wings elsewhere for the crossbar outputs, so that the band is not filled with empty rows
set column_left $fence_left
set column_right $fence_right
set cut [expr {$fence_height > $utilization_height + $row_height}]
if {$cut} {
    set beside [snap_up [expr {[dict get $area free] * $growth / $density / $logic_height / 2.0}] $site_width]
    set column_left [expr {$fence_left - $beside}]
    set column_right [expr {$fence_right + $beside}]
    puts [format "top floorplan: free logic column (%.2f, %.2f) to (%.2f, %.2f)" $column_left $logic_bottom $column_right $core_top]
}

# Mark out a strip above each pair for its two crossbar outputs, outside the column. Each strip reaches
# to the middle of the channels beside it, and the rows above it are blocked when the band is cut.
set index 0
foreach inst $partitions {
    set box [$inst getBBox]
    set left [expr {$index == 0 ? $side : [microns [$box xMin]] - $channel / 2.0}]
    set right [expr {$index == 3 ? $die_width - $side : [microns [$box xMax]] + $channel / 2.0}]
    set left [expr {round($left / $site_width) * $site_width}]
    set right [expr {round($right / $site_width) * $site_width}]
    if {$left >= $column_left && $right <= $column_right} {
        error "top floorplan: the crossbar outputs of pair $index would lie under the loop's column"
    }
    if {$left < $column_left && $right > $column_left} {
        set right $column_left
    }
    if {$left < $column_right && $right > $column_right} {
        set left $column_right
    }
    set group pair$index
    set slice_density [expr {$cut ? $density / $growth : $::env(TOP_SLICE_DENSITY)}]
    set slice_height [snap_up [expr {[dict get $area $group] / $slice_density / ($right - $left)}] $row_height]
    set slice_height [expr {max($slice_height, 4 * $row_height)}]
    set slice_top [expr {$logic_bottom + $slice_height}]
    set slice [odb::dbRegion_create $block crossbar$index]
    odb::dbBox_create $slice [units $left] [units $logic_bottom] [units $right] [units $slice_top]
    puts [format "top floorplan: crossbar outputs %d and %d in (%.2f, %.2f) to (%.2f, %.2f)" \
        [expr {2 * $index}] [expr {2 * $index + 1}] $left $logic_bottom $right $slice_top]
    if {$cut} {
        odb::dbBlockage_create $block [units $left] [units $slice_top] [units $right] [units $core_top]
    }
    incr index
}

# Placeable area: rows less the routing band and the blocked wings
set placeable 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [microns [$box yMin]]
    if {$y < $logic_bottom - 1e-3} continue
    set placeable [expr {$placeable + [microns [$box getDX]] * [microns [$box getDY]]}]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft] || [microns [$box yMin]] < $logic_bottom - 1e-3} continue
    set placeable [expr {$placeable - [microns [$box getDX]] * [microns [$box getDY]]}]
}
puts [format "top floorplan: placeable %.0f um2, %.1f%% by synthesis and %.1f%% by %.2f times that" \
    $placeable [expr {100.0 * $cell_area / $placeable}] [expr {100.0 * $cell_area * $growth / $placeable}] $growth]

save_stage $::env(STAGE)
