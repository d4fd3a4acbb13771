# Fence upkeep of the top

# Give each fence the free cells that placement or repair put inside it, buffers too, so legalization keeps them
# there. The fences stand clear of the routing bands, so a buffer inside one serves the fence's own nets.
proc join_fences {} {
    foreach region [$::block getRegions] {
        set joined 0
        foreach inst [$::block getInsts] {
            set master [$inst getMaster]
            if {[$inst getRegion] ne "NULL" || [$master isBlock] || [$inst isFixed]} continue
            lassign [$inst getLocation] x y
            foreach box [$region getBoundaries] {
                if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                    $region addInst $inst
                    incr joined
                    break
                }
            }
        }
        puts "top fences: $joined free cells join [$region getName]"
    }
}

# Lift logic that legalization left in the routing band to the logic band above it, into the fence there if any.
# Buffers, inverters and delay cells are repeaters and stay.
proc clear_band {} {
    set bands {}
    foreach blockage [$::block getBlockages] {
        if {[$blockage isSoft]} {
            lappend bands [$blockage getBBox]
        }
    }
    if {[llength $bands] == 0} {
        error "top fences: no routing band"
    }
    set lifted 0
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]]} continue
        lassign [$inst getLocation] x y
        foreach band $bands {
            if {$y < [$band yMin] || $y >= [$band yMax] || $x < [$band xMin] || $x >= [$band xMax]} continue
            $inst setLocation $x [$band yMax]
            foreach region [$::block getRegions] {
                foreach box [$region getBoundaries] {
                    if {$x >= [$box xMin] && $x < [$box xMax] && [$box yMin] == [$band yMax] && [$inst getRegion] eq "NULL"} {
                        $region addInst $inst
                    }
                }
            }
            incr lifted
            break
        }
    }
    puts "top fences: $lifted logic cells lifted out of the routing band"
}

# Lift logic that a routed repair legalized into the routing band and legalize it above the band, holding every
# other cell where it is and closing the band meanwhile; the moved cells' nets lose their wires, to be routed again
proc lift_band_logic {} {
    set bands {}
    foreach blockage [$::block getBlockages] {
        if {[$blockage isSoft]} {
            lappend bands [$blockage getBBox]
        }
    }
    set lifted {}
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^sg13g2_(buf|inv|dlygate)|^sg13g2_antennanp} [$master getName]]} continue
        lassign [$inst getLocation] x y
        foreach band $bands {
            if {$y >= [$band yMin] && $y < [$band yMax] && $x >= [$band xMin] && $x < [$band xMax]} {
                $inst setLocation $x [$band yMax]
                lappend lifted $inst
                break
            }
        }
    }
    if {[llength $lifted] == 0} {
        puts "top fences: no logic in the routing band"
        return {}
    }
    set held {}
    foreach inst [$::block getInsts] {
        if {[lsearch -exact $lifted $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    set closed [lmap band $bands {odb::dbBlockage_create $::block [$band xMin] [$band yMin] [$band xMax] [$band yMax]}]
    detailed_placement
    foreach blockage $closed {
        odb::dbBlockage_destroy $blockage
    }
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    foreach inst $lifted {
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    puts "top fences: [llength $lifted] logic cells lifted out of the routing band: [lmap inst $lifted {$inst getName}]"
    return $lifted
}

# Move the cells that placement or repair left over the partitions or in the channels between them, where there are
# no rows, to the nearer of the pin strip's top row and the logic band's first row at the same x, into the fence
# there if any, so that legalization does not push them along the band past a fence
proc lift_off_partitions {} {
    set top 0
    set bottom inf
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set top [expr {max($top, [[$inst getBBox] yMax])}]
            set bottom [expr {min($bottom, [[$inst getBBox] yMin])}]
        }
    }
    # The pin strip's region is gone once the clock tree has opened the fences
    set ports [$::block findRegion ports]
    set strip_row {}
    set logic_row {}
    foreach row [$::block getRows] {
        set y [lindex [$row getOrigin] 1]
        if {$y >= $top && ($logic_row eq {} || $y < $logic_row)} {
            set logic_row $y
        }
        if {$y + [[$row getSite] getHeight] <= $bottom && ($strip_row eq {} || $y > $strip_row)} {
            set strip_row $y
        }
    }
    set lifted 0
    set dropped 0
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$inst isFixed]} continue
        lassign [$inst getLocation] x y
        if {$y >= $logic_row || $y <= $strip_row} continue
        if {$y - $strip_row < $logic_row - $y} {
            $inst setLocation $x $strip_row
            if {[$inst getRegion] eq "NULL" && $ports ne "NULL"} {
                $ports addInst $inst
            }
            incr dropped
            continue
        }
        $inst setLocation $x $logic_row
        if {[$inst getRegion] eq "NULL"} {
            foreach region [$::block getRegions] {
                foreach box [$region getBoundaries] {
                    if {$x >= [$box xMin] && $x < [$box xMax] && $logic_row >= [$box yMin] && $logic_row < [$box yMax]} {
                        $region addInst $inst
                    }
                }
            }
        }
        incr lifted
    }
    puts "top fences: $lifted cells over the partitions lifted to the logic band, $dropped dropped to the pin strip"
}

# Keep part of the loop fence's horizontal tracks out of the global router's reach, so that wires between the two
# halves of the die take the partitions' channels under it and leave the fence to the loop's own nets. The fence's boxes are kept
# on the block, because the clock tree stage removes the regions.
proc reserve_fence_tracks {} {
    set loop [$::block findRegion loop]
    if {$loop ne "NULL"} {
        set boxes {}
        foreach box [$loop getBoundaries] {
            lappend boxes [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
                [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
        }
        set saved [odb::dbStringProperty_find $::block loop_fence]
        if {$saved eq "NULL"} {
            odb::dbStringProperty_create $::block loop_fence $boxes
        } else {
            $saved setValue $boxes
        }
    } else {
        set saved [odb::dbStringProperty_find $::block loop_fence]
        if {$saved eq "NULL"} {
            error "top fences: no loop fence and no saved outline of it"
        }
        set boxes [$saved getValue]
    }
    foreach box $boxes {
        foreach layer {Metal3 Metal5} {
            set_global_routing_region_adjustment $box -layer $layer -adjustment $::env(TOP_FENCE_ROUTE_ADJUSTMENT)
        }
    }
    puts "top fences: [format %.2f $::env(TOP_FENCE_ROUTE_ADJUSTMENT)] of Metal3 and Metal5 kept from the router in [llength $boxes] loop fence boxes"
}
