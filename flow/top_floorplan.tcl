# Top floorplan

source $::env(FLOW_DIR)/load.tcl

set site_width 0.48
set row_height 3.78

# Find the partitions by their master
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(PARTITION)} {
        lappend partitions $inst
    }
}
set partitions [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $partitions]
if {[llength $partitions] != 4} {
    error "top floorplan: expected four instances of $::env(PARTITION), found [llength $partitions]"
}
set master [[lindex $partitions 0] getMaster]
set partition_width [expr {[$master getWidth] / double($dbu)}]
set partition_height [expr {[$master getHeight] / double($dbu)}]

# Row of partitions along the south edge, above the pin strip
set channel $::env(TOP_CHANNEL)
set side $::env(TOP_SIDE_MARGIN)
set strip [expr {ceil($::env(TOP_PIN_STRIP) / $row_height) * $row_height}]
set row_width [expr {4 * $partition_width + 3 * $channel}]
set die_width [expr {ceil((2 * $side + $row_width) / $site_width) * $site_width}]

# Size the logic band for the top's own cells, counting their scan twins, over the placeable area
set scan_twin [dict create {*}$::env(SCAN_MAP)]
set cell_area 0.0
foreach inst [$block getInsts] {
    set cell [$inst getMaster]
    if {[$cell isBlock]} continue
    if {[dict exists $scan_twin [$cell getName]]} {
        set cell [[ord::get_db] findMaster [dict get $scan_twin [$cell getName]]]
    }
    set cell_area [expr {$cell_area + [$cell getWidth] * [$cell getHeight] / double($dbu * $dbu)}]
}
set band $::env(TOP_ROUTING_BAND)
set placeable [expr {$cell_area / ($::env(TOP_UTILIZATION) / 100.0)}]
set side_area [expr {2 * $side * ($partition_height + $band) + ($die_width - 2 * $side) * $strip}]
set logic_height [expr {max(($placeable - $side_area) / $die_width, 10 * $row_height)}]
set die_height [expr {$strip + $partition_height + $band + $logic_height}]
set die_height [expr {ceil($die_height / $row_height) * $row_height}]
puts [format "top floorplan: cells %.0f um2 after scan, logic band %.0f um, die %.1f x %.1f um (%.2f to 1)" \
    $cell_area $logic_height $die_width $die_height [expr {$die_width / $die_height}]]

initialize_floorplan -site $::env(PLACE_SITE) -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height]
source $::env(FLOW_DIR)/tracks.tcl

# Place the partitions, pair k from west to east
set index 0
foreach inst $partitions {
    set x [expr {round(($side + $index * ($partition_width + $channel)) / $site_width) * $site_width}]
    place_macro -macro_name [$inst getName] -location [list $x $strip] -orientation R0
    $inst setPlacementStatus FIRM
    puts [format "top floorplan: %s at (%.2f, %.2f)" [$inst getName] $x $strip]
    incr index
}
cut_rows -halo_width_x 0 -halo_width_y 0

# Keep the channels free of cells
set partition_top [expr {$strip + $partition_height}]
set index 0
foreach inst [lrange $partitions 0 end-1] {
    set box [$inst getBBox]
    set channel_box [odb::dbBlockage_create $block [$box xMax] [$box yMin] [expr {[$box xMax] + round($channel * $dbu)}] [$box yMax]]
    incr index
}

# Let only repeaters into the routing band above the partitions
set band_box [odb::dbBlockage_create $block 0 [expr {round($partition_top * $dbu)}] \
    [expr {round($die_width * $dbu)}] [expr {round(($partition_top + $band) * $dbu)}]]
$band_box setSoft
puts [format "top floorplan: routing band from %.1f to %.1f um, repeaters only" $partition_top [expr {$partition_top + $band}]]

save_stage $::env(STAGE)
