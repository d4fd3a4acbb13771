# Top utilization

source $::env(FLOW_DIR)/load.tcl

set failures 0
proc verdict {item ok detail} {
    puts "utilization: [expr {$ok ? {PASS} : {FAIL}}] $item: $detail"
    if {!$ok} {
        incr ::failures
    }
}
proc microns {value} {
    expr {$value / double($::dbu)}
}
proc area {box} {
    expr {[microns [$box getDX]] * [microns [$box getDY]]}
}
proc inside {inst boxes} {
    set cell [$inst getBBox]
    foreach box $boxes {
        if {[$cell xMin] >= [$box xMin] && [$cell xMax] <= [$box xMax] && [$cell yMin] >= [$box yMin] && [$cell yMax] <= [$box yMax]} {
            return 1
        }
    }
    return 0
}

# Find the routing band, the soft blockages beside the loop fence
set bands {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        lappend bands [$blockage getBBox]
    }
}
if {[llength $bands] == 0} {
    error "utilization: no soft blockage for the routing band"
}
proc overlap {box other} {
    set dx [expr {min([$box xMax], [$other xMax]) - max([$box xMin], [$other xMin])}]
    set dy [expr {min([$box yMax], [$other yMax]) - max([$box yMin], [$other yMin])}]
    if {$dx <= 0 || $dy <= 0} {
        return 0.0
    }
    expr {[microns $dx] * [microns $dy]}
}

# Placeable area: rows outside the routing band, less what hard blockages cover of them
set rows [$block getRows]
if {[llength $rows] == 0} {
    error "utilization: the design has no rows"
}
set placeable 0.0
set band_rows 0.0
foreach row $rows {
    set box [$row getBBox]
    set in_band 0.0
    foreach band $bands {
        set in_band [expr {$in_band + [overlap $box $band]}]
    }
    set band_rows [expr {$band_rows + $in_band}]
    set placeable [expr {$placeable + [area $box] - $in_band}]
}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    foreach row $rows {
        set placeable [expr {$placeable - [overlap [$row getBBox] [$blockage getBBox]]}]
    }
}

# Whole area: the die less the partitions, the channels between them and the routing band
set whole [area [$block getDieArea]]
set partition_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend partition_boxes [$inst getBBox]
    }
}
set partition_boxes [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $partition_boxes]
foreach box $partition_boxes {
    set whole [expr {$whole - [area $box]}]
}
foreach left [lrange $partition_boxes 0 end-1] right [lrange $partition_boxes 1 end] {
    set whole [expr {$whole - [microns [expr {[$right xMin] - [$left xMax]}]] * [microns [$left getDY]]}]
}
foreach band $bands {
    set whole [expr {$whole - [area $band]}]
}

# Sum the top's own cells by where they sit, and find any logic in the routing band. Repeaters and the diodes of
# the partitions' north pins belong there.
set logic 0.0
set repeaters 0.0
set strays {}
set partitions 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        incr partitions
        continue
    }
    if {[$master isFiller]} continue
    if {![$inst isPlaced]} {
        error "utilization: [$inst getName] is not placed"
    }
    set size [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[inside $inst $bands]} {
        set repeaters [expr {$repeaters + $size}]
        if {![regexp {^sg13g2_(buf_|inv_|dlygate|antennanp)} [$master getName]]} {
            lappend strays [$inst getName]
        }
    } else {
        set logic [expr {$logic + $size}]
    }
}
if {$partitions != 4} {
    error "utilization: expected four partitions, found $partitions"
}

# Own logic over the placeable area, held to the specification's limit
set limit $::env(TOP_UTILIZATION)
set utilization [expr {100.0 * $logic / $placeable}]
verdict "logic band" [expr {$utilization <= $limit}] \
    [format "%.0f um2 of cells over %.0f um2 placeable, %.1f%%, limit %s%%" $logic $placeable $utilization $limit]
puts [format "utilization: logic over the die less partitions, channels and routing band: %.0f um2 over %.0f um2, %.1f%%" \
    $logic $whole [expr {100.0 * $logic / $whole}]]
verdict "routing band" [expr {[llength $strays] == 0}] \
    [format "%.0f um2 of repeaters over %.0f um2 of rows, %.1f%%, %d other cells %s" $repeaters $band_rows \
        [expr {100.0 * $repeaters / $band_rows}] [llength $strays] [lrange $strays 0 4]]

# Density of each fence
foreach region [$block getRegions] {
    set boxes [$region getBoundaries]
    set fence 0.0
    foreach box $boxes {
        set fence [expr {$fence + [area $box]}]
    }
    set cells 0.0
    set outside 0
    foreach inst [$region getRegionInsts] {
        set master [$inst getMaster]
        set cells [expr {$cells + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {![inside $inst $boxes]} {
            incr outside
        }
    }
    verdict "fence [$region getName]" [expr {$outside == 0 && $cells <= $fence}] \
        [format "%.0f um2 of cells in %.0f um2, %.1f%%, %d outside" $cells $fence [expr {100.0 * $cells / $fence}] $outside]
}

puts "utilization: $failures failed"
if {$failures > 0} {
    exit 1
}
