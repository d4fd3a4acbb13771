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

# Find the routing band, the one soft blockage
set bands {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        lappend bands [$blockage getBBox]
    }
}
if {[llength $bands] != 1} {
    error "utilization: expected one soft blockage for the routing band, found [llength $bands]"
}
set band [lindex $bands 0]

# Placeable area: rows outside the routing band, less what hard blockages cover of them
set rows [$block getRows]
if {[llength $rows] == 0} {
    error "utilization: the design has no rows"
}
set placeable 0.0
set band_rows 0.0
foreach row $rows {
    set box [$row getBBox]
    if {[$box yMin] >= [$band yMin] && [$box yMax] <= [$band yMax]} {
        set band_rows [expr {$band_rows + [area $box]}]
    } else {
        set placeable [expr {$placeable + [area $box]}]
    }
}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set blocked [$blockage getBBox]
    foreach row $rows {
        set box [$row getBBox]
        set dx [expr {min([$box xMax], [$blocked xMax]) - max([$box xMin], [$blocked xMin])}]
        set dy [expr {min([$box yMax], [$blocked yMax]) - max([$box yMin], [$blocked yMin])}]
        if {$dx > 0 && $dy > 0} {
            set placeable [expr {$placeable - [microns $dx] * [microns $dy]}]
        }
    }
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
    set box [$inst getBBox]
    if {[$box yMin] >= [$band yMin] && [$box yMax] <= [$band yMax]} {
        set repeaters [expr {$repeaters + $size}]
        if {![regexp {^sg13g2_(buf_|inv_|antennanp)} [$master getName]]} {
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
