# Partition floorplan

source $::env(FLOW_DIR)/load.tcl

# Size the core for the target utilization once placed, counting the scan flops that replace the plain ones
# and the buffers and tie cells that placement and repair add
set scan_twin [dict create {*}$::env(SCAN_MAP)]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[dict exists $scan_twin [$master getName]]} {
        set twin [[ord::get_db] findMaster [dict get $scan_twin [$master getName]]]
        set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
    }
    set cell_area [expr {$cell_area + $area}]
}
set utilization $::env(CORE_UTILIZATION)
set aspect $::env(CORE_ASPECT_RATIO)
set cell_area [expr {$cell_area * $::env(CORE_REPAIR_GROWTH)}]
set core_area [expr {($cell_area + $macro_area) / ($utilization / 100.0)}]
set core_width [expr {sqrt($core_area / $aspect)}]
set core_height [expr {$core_width * $aspect}]
puts [format "floorplan: cells %.0f um2 after scan and repair, macros %.0f um2, core %.0f x %.0f um at %.0f%%" \
    $cell_area $macro_area $core_width $core_height $utilization]

# Grow the core if the macro column does not fit, and say so, because the utilization target is then missed
set macro_master [[ord::get_db] findMaster $::env(SRAM_NAME)]
set macro_length [expr {[$macro_master getWidth] / double($dbu)}]
set macro_depth [expr {[$macro_master getHeight] / double($dbu)}]
set column_height [expr {2 * $macro_length + $::env(MACRO_GAP) + 2 * $::env(MACRO_MARGIN_Y)}]
if {$::env(MACRO_LAYOUT) eq "columns" && $core_height < $column_height} {
    puts [format "floorplan: WARNING core height %.0f um is short of the macro column's %.0f um, so the core grows" \
        $core_height $column_height]
    set core_height $column_height
    set core_width [expr {$core_height / $aspect}]
}

# Snap to sites and rows
set site_width 0.48
set row_height 3.78
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set margin_x [expr {ceil($::env(CORE_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {ceil($::env(CORE_MARGIN) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
puts [format "floorplan: die %.2f x %.2f um" $die_width $die_height]

# Routing tracks on the cells' grid
source $::env(FLOW_DIR)/tracks.tcl

# Give every tied pin a tie cell of its own, placed beside it, so that no tie net runs across the partition
repair_tie_fanout -separation $::env(TIE_SEPARATION) $::env(TIE_LOW_PORT)
repair_tie_fanout -separation $::env(TIE_SEPARATION) $::env(TIE_HIGH_PORT)

save_stage $::env(STAGE)
