# Top power grid

source $::env(FLOW_DIR)/load.tcl

proc microns {value} {
    expr {$value / double($::dbu)}
}
proc units {value} {
    expr {round($value * $::dbu)}
}
proc snap {value} {
    expr {round($value * 100.0) / 100.0}
}

# Supply nets of the cells and the partitions
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the partitions' north edge and the core
set core [$block getCoreArea]
set die [$block getDieArea]
set north 0
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(PARTITION)} {
        set north [expr {max($north, [[$inst getBBox] yMax])}]
        lappend partitions $inst
    }
}
if {$north == 0} {
    error "top grid: no instance of $::env(PARTITION)"
}
set north [microns $north]
set core_bottom [microns [$core yMin]]

# TopMetal2 straps: one pair across the partitions just inside their north edge, where it feeds their TopMetal1 pins,
# pairs at an even pitch over the band from just outside that edge, and the supply bus one tap height below the die edge
set width $::env(TOP_PDN_TM2_WIDTH)
set spacing $::env(TOP_PDN_TM2_SPACING)
set pair [expr {2 * $width + $spacing}]
set inside [expr {$north - $::env(TOP_PDN_INSET) - $pair}]
set first [expr {$north + $::env(TOP_PDN_INSET)}]
set bus_width $::env(TOP_PDN_BUS_WIDTH)
set bus_pair [expr {2 * $bus_width + $spacing}]
set bus [expr {[microns [$die yMax]] - $::env(TOP_PDN_TAP_HEIGHT) - $bus_pair}]
set count [expr {int(floor(($bus - $spacing - $pair - $first) / $::env(TOP_PDN_TM2_PITCH)))}]
if {$count > 0} {
    set pitch [expr {floor(($bus - $spacing - $pair - $first) / $count * 100.0) / 100.0}]
} else {
    set pitch [expr {2 * $pair}]
}
puts [format "top grid: TopMetal2 pair at %.2f um inside the partitions, %d pairs from %.2f um at a pitch of %.2f um, bus at %.2f um" \
    $inside [expr {$count + 1}] $first $pitch $bus]

# Line the TopMetal1 straps up with the westmost partition's, which begin with a ground strap, so that the straps
# below the partitions (over the pin strip) and above them join the partitions' own end to end
set west [lindex [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $partitions] 0]
set ground_left {}
foreach pin [[[$west getMaster] findMTerm VSS] getMPins] {
    foreach box [$pin getGeometry] {
        if {[[$box getTechLayer] getName] eq "TopMetal1" && [$box getDY] > [$box getDX]} {
            lappend ground_left [$box xMin]
        }
    }
}
if {[llength $ground_left] == 0} {
    error "top grid: [$west getName] has no TopMetal1 ground strap"
}
# A partition mirrored about its upright axis has its straps in the reverse order
switch [$west getOrient] {
    R0 {
        set strap_left [microns [tcl::mathfunc::min {*}$ground_left]]
    }
    MY {
        set strap_left [expr {[microns [[$west getMaster] getWidth]] - [microns [tcl::mathfunc::max {*}$ground_left]] \
            - $::env(PDN_TM1_WIDTH)}]
    }
    default {
        error "top grid: [$west getName] stands in [$west getOrient], neither R0 nor MY"
    }
}
set strap_centre [expr {[microns [[$west getBBox] xMin]] + $strap_left + $::env(PDN_TM1_WIDTH) / 2.0}]
set tm1_offset [snap [expr {fmod($strap_centre - [microns [$core xMin]], $::env(TOP_PDN_TM1_PITCH))}]]
puts [format "top grid: TopMetal1 ground straps from %.2f um, in line with %s" $tm1_offset [$west getName]]

# Core grid: rails, TopMetal1 down and TopMetal2 across; an offset places a strap's centre line, and counts are of pairs
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(TOP_PDN_TM1_WIDTH) -pitch $::env(TOP_PDN_TM1_PITCH) \
    -spacing $::env(TOP_PDN_TM1_SPACING) -offset $tm1_offset -starts_with GROUND
add_pdn_stripe -grid core -layer TopMetal2 -width $width -spacing $spacing -pitch [expr {2 * $pair}] \
    -offset [snap [expr {$inside + $width / 2.0 - $core_bottom}]] -number_of_straps 1
add_pdn_stripe -grid core -layer TopMetal2 -width $width -spacing $spacing -pitch $pitch \
    -offset [snap [expr {$first + $width / 2.0 - $core_bottom}]] -number_of_straps [expr {$count + 1}]
add_pdn_stripe -grid core -layer TopMetal2 -width $bus_width -spacing $spacing -pitch [expr {2 * $bus_pair}] \
    -offset [snap [expr {$bus + $bus_width / 2.0 - $core_bottom}]] -number_of_straps 1 -allow_out_of_core

# Pin strip: a narrow TopMetal2 pair over its rows, and a pair across the partitions just inside their south edge
set south [microns [tcl::mathfunc::min {*}[lmap inst $partitions {[$inst getBBox] yMin}]]]
set south_inside [expr {$south + $::env(TOP_PDN_INSET)}]
set strip_box [lindex [[$block findRegion ports] getBoundaries] 0]
set strip_width $::env(TOP_PDN_STRIP_WIDTH)
set strip_spacing $::env(TOP_PDN_STRIP_SPACING)
set strip_pair [expr {2 * $strip_width + $strip_spacing}]
set strip_vdd [snap [expr {([microns [$strip_box yMin]] + [microns [$strip_box yMax]] - $strip_pair) / 2.0}]]
add_pdn_stripe -grid core -layer TopMetal2 -width $strip_width -spacing $strip_spacing -pitch [expr {2 * $strip_pair}] \
    -offset [snap [expr {$strip_vdd + $strip_width / 2.0 - $core_bottom}]] -number_of_straps 1
add_pdn_stripe -grid core -layer TopMetal2 -width $width -spacing $spacing -pitch [expr {2 * $pair}] \
    -offset [snap [expr {$south_inside + $width / 2.0 - $core_bottom}]] -number_of_straps 1
puts [format "top grid: TopMetal2 pair at %.2f um over the pin strip and at %.2f um inside the partitions" $strip_vdd $south_inside]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Partitions: their TopMetal1 pins join the TopMetal2 pair that crosses them at their north end, and nothing else
define_pdn_grid -name partitions -macro -cells $::env(PARTITION) -halo {0 0}
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

pdngen -failed_via_report $::env(LEVEL_DIR)/pdn_failed_vias.rpt

set tm2 [$tech findLayer TopMetal2]

# Find the TopMetal2 strap of a net whose lower edge lies at y, as its box
proc strap_at {name y} {
    foreach swire [[$::block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $::tm2 && [$box yMin] == [units $y]} {
                return $box
            }
        }
    }
    error "top grid: no TopMetal2 strap of $name at $y um"
}

# Find the free spot nearest a target for a stub that passes through a strap of another net, away from its vias
# and from the stubs already drawn
set taken {}
proc free_spot {name y target stub {height 0}} {
    if {$height == 0} {
        set height $::width
    }
    set low [units $y]
    set high [expr {$low + [units $height]}]
    set vias {}
    set straps {}
    foreach swire [[$::block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] && [$box yMax] > $low && [$box yMin] < $high} {
                lappend vias [list [$box xMin] [$box xMax]]
            } elseif {![$box isVia] && [$box getTechLayer] eq $::tm2 && [$box yMin] == $low} {
                lappend straps [list [$box xMin] [$box xMax]]
            }
        }
    }
    set half [expr {$stub / 2.0 + $::spacing}]
    for {set step 0} {$step < 200} {incr step} {
        set centre [expr {$target + ($step % 2 ? 1 : -1) * ($step / 2) * 0.48}]
        set left [units [expr {$centre - $half}]]
        set right [units [expr {$centre + $half}]]
        # The gap must lie inside the strap, which the grid ends at its last TopMetal1 strap
        set clear 0
        foreach span $straps {
            if {$left > [lindex $span 0] && $right < [lindex $span 1]} {
                set clear 1
            }
        }
        foreach span [concat $vias $::taken] {
            if {$left < [lindex $span 1] && $right > [lindex $span 0]} {
                set clear 0
                break
            }
        }
        if {$clear} {
            lappend ::taken [list $left $right]
            return $centre
        }
    }
    error "top grid: no room for a stub through $name at $y um near $target um"
}

# Cut a strap of a net where a stub of the other net passes
proc cut_gap {name y centre stub} {
    set box [strap_at_x $name $y $centre]
    set swire [$box getSWire]
    set half [expr {$stub / 2.0 + $::spacing}]
    set y0 [$box yMin]
    set y1 [$box yMax]
    set x0 [$box xMin]
    set x1 [$box xMax]
    set type [$box getWireShapeType]
    odb::dbSBox_destroy $box
    odb::dbSBox_create $swire $::tm2 $x0 $y0 [units [expr {$centre - $half}]] $y1 $type
    odb::dbSBox_create $swire $::tm2 [units [expr {$centre + $half}]] $y0 $x1 $y1 $type
}
proc strap_at_x {name y x} {
    foreach swire [[$::block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $::tm2 && [$box yMin] == [units $y] \
                    && [$box xMin] < [units $x] && [$box xMax] > [units $x]} {
                return $box
            }
        }
    }
    error "top grid: no TopMetal2 strap of $name at $y um across $x um"
}

# Draw a TopMetal2 stub of a net across the straps
proc add_stub {name centre stub bottom top} {
    set swire [lindex [[$::block findNet $name] getSWires] 0]
    odb::dbSBox_create $swire $::tm2 [units [expr {$centre - $stub / 2.0}]] [units $bottom] \
        [units [expr {$centre + $stub / 2.0}]] [units $top] STRIPE
}

# Draw the feeds over every partition: a VDD stub through a gap cut in a VSS strap, and a VSS stub through a gap
# cut in a VDD strap, each between the bottom and top given
proc draw_feeds {vss_gap vss_height vdd_bottom vdd_top vdd_gap vdd_height vss_bottom vss_top} {
    set drawn 0
    foreach inst $::partitions {
        set left [microns [[$inst getBBox] xMin]]
        set span [microns [[$inst getBBox] getDX]]
        for {set index 0} {$index < $::feeds} {incr index} {
            set target [snap [expr {$left + ($index + 0.25) * $span / $::feeds}]]
            set centre [free_spot VSS $vss_gap $target $::feed $vss_height]
            cut_gap VSS $vss_gap $centre $::feed
            add_stub VDD $centre $::feed $vdd_bottom $vdd_top

            set target [snap [expr {$left + ($index + 0.75) * $span / $::feeds}]]
            set centre [free_spot VDD $vdd_gap $target $::feed $vdd_height]
            cut_gap VDD $vdd_gap $centre $::feed
            add_stub VSS $centre $::feed $vss_bottom $vss_top
            incr drawn 2
        }
    }
    return $drawn
}

# Join the inside pair to the band's first pair by TopMetal2 feeds over each partition. VDD runs up from the inside VDD
# strap through a gap in the inside VSS strap, and VSS from the inside VSS strap through a gap in the band's first VDD strap.
set feed $::env(TOP_PDN_FEED_WIDTH)
set feeds $::env(TOP_PDN_FEEDS)
set inside_vss [expr {$inside + $width + $spacing}]
set band_vss [expr {$first + $width + $spacing}]
set drawn [draw_feeds $inside_vss $width $inside [expr {$first + $width}] $first $width $inside_vss \
    [expr {$band_vss + $width}]]
puts "top grid: $drawn TopMetal2 feeds from the band into the partitions' north ends"

# Join the pin strip's pair to the south inside pair the same way. VDD runs up from the strip's VDD strap through a
# gap in its VSS strap, and VSS from the strip's VSS strap through a gap in the inside VDD strap.
set strip_vss [expr {$strip_vdd + $strip_width + $strip_spacing}]
set south_vss [expr {$south_inside + $width + $spacing}]
set taken {}
set drawn [draw_feeds $strip_vss $strip_width $strip_vdd [expr {$south_inside + $width}] $south_inside $width \
    $strip_vss [expr {$south_vss + $width}]]
puts "top grid: $drawn TopMetal2 feeds from the pin strip into the partitions' south ends"

# Make the supply ports
foreach name {VDD VSS} {
    set term [$block findBTerm $name]
    if {$term eq "NULL"} {
        set term [odb::dbBTerm_create [$block findNet $name] $name]
    }
    $term setSigType [expr {$name eq "VDD" ? "POWER" : "GROUND"}]
    $term setIoType INOUT
    $term setSpecial
}

# Place five taps of each net on the north edge, alternating, each a TopMetal2 stub from the edge to its own bus strap.
# The VDD stubs pass through gaps cut in the VSS strap, which lies above the VDD strap.
set tap $::env(TOP_PDN_TAP_WIDTH)
set taps $::env(TOP_PDN_TAPS)
set die_left [microns [$die xMin]]
set die_top [microns [$die yMax]]
set step [expr {[microns [$die getDX]] / (2.0 * $taps)}]
set bus_vss [expr {$bus + $bus_width + $spacing}]
set width $bus_width
set taken {}
set sources {}
for {set index 0} {$index < 2 * $taps} {incr index} {
    set target [snap [expr {$die_left + ($index + 0.5) * $step}]]
    if {$index % 2 == 0} {
        set name VDD
        set centre [free_spot VSS $bus_vss $target $tap]
        cut_gap VSS $bus_vss $centre $tap
        set bottom $bus
    } else {
        set name VSS
        set centre [snap $target]
        set bottom $bus_vss
    }
    add_stub $name $centre $tap $bottom $die_top
    set pin [odb::dbBPin_create [$block findBTerm $name]]
    odb::dbBox_create $pin $tm2 [units [expr {$centre - $tap / 2.0}]] [units $bottom] \
        [units [expr {$centre + $tap / 2.0}]] [units $die_top]
    $pin setPlacementStatus FIRM
    lappend sources [list $name [snap $centre] [snap [expr {$die_top - 1.0}]]]
}

# Report the taps as the feed points of the drop analysis
foreach source $sources {
    lassign $source name x y
    puts [format "top grid: tap %s on TopMetal2 at (%.2f, %.2f)" $name $x $y]
}

check_power_grid -net VDD
check_power_grid -net VSS

save_stage $::env(STAGE)
