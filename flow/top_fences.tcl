# Fence upkeep of the top

# Give each fence the free cells that placement or repair put inside it, so legalization keeps them there.
# After repair only logic joins, and new buffers may still go to the routing band.
proc join_fences {cells} {
    foreach region [$::block getRegions] {
        set box [lindex [$region getBoundaries] 0]
        set joined 0
        foreach inst [$::block getInsts] {
            set master [$inst getMaster]
            if {[$inst getRegion] ne "NULL" || [$master isBlock]} continue
            if {$cells eq "logic" && [regexp {^sg13g2_(buf|inv)_} [$master getName]]} continue
            lassign [$inst getLocation] x y
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                $region addInst $inst
                incr joined
            }
        }
        puts "top fences: $joined free $cells cells join [$region getName]"
    }
}

# Lift logic that legalization left in the routing band to the logic band above it, into the fence there if any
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
        if {[$master isBlock] || [regexp {^sg13g2_(buf|inv)_} [$master getName]]} continue
        lassign [$inst getLocation] x y
        foreach band $bands {
            if {$y < [$band yMin] || $y >= [$band yMax] || $x < [$band xMin] || $x >= [$band xMax]} continue
            $inst setLocation $x [$band yMax]
            foreach region [$::block getRegions] {
                set box [lindex [$region getBoundaries] 0]
                if {$x >= [$box xMin] && $x < [$box xMax] && [$box yMin] == [$band yMax] && [$inst getRegion] eq "NULL"} {
                    $region addInst $inst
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
        if {[$master isBlock] || [regexp {^sg13g2_(buf|inv)_|^sg13g2_antennanp} [$master getName]]} continue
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
