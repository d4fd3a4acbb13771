# Top scan chains

source $::env(FLOW_DIR)/load.tcl

proc centre {term} {
    set box [$term getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc driver_of {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    return NULL
}

# Trace a clock pin back through gates and buffers to the top port it comes from
proc clock_root {term} {
    for {set step 0} {$step < 20} {incr step} {
        set net [$term getNet]
        if {$net eq "NULL"} {
            return ""
        }
        set ports [$net getBTerms]
        if {[llength $ports] > 0} {
            return [[lindex $ports 0] getName]
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set term [$inst findITerm CLK]
        if {$term eq "NULL"} {
            set term [$inst findITerm A]
        }
        if {$term eq "NULL"} {
            return ""
        }
    }
    return ""
}

# Sort the scan flops by clock domain
set chains [dict create clk {} axi_clk {}]
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    set root [clock_root [$inst findITerm CLK]]
    if {![dict exists $chains $root]} {
        error "top scan: [$inst getName] is clocked from '$root', which has no chain"
    }
    dict lappend chains $root $inst
}

# Order a chain by nearest neighbour from its scan input, so the chain wire stays short
proc order_chain {flops start} {
    set points {}
    foreach inst $flops {
        lappend points [list $inst {*}[centre [$inst findITerm SCD]]]
    }
    lassign $start x y
    set order {}
    while {[llength $points] > 0} {
        set best 0
        set best_distance inf
        set index 0
        foreach point $points {
            set distance [expr {abs([lindex $point 1] - $x) + abs([lindex $point 2] - $y)}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        lassign [lindex $points $best] inst x y
        lappend order $inst
        set points [lreplace $points $best $best]
    }
    return $order
}

# Hand a scan output port from its tie to a new source, through the buffer that drives it
proc drive_scan_out {port_name source} {
    set port [$::block findBTerm $port_name]
    set driver [driver_of [$port getNet]]
    if {$driver eq "NULL" || [$driver getInst] eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
        error "top scan: $port_name is not driven by a buffer"
    }
    set input [[$driver getInst] findITerm A]
    $input disconnect
    $input connect $source
}

# Stitch the top's two chains, one per clock domain
foreach {root index} {clk 8 axi_clk 9} {
    set scan_in [[$block findBTerm "scan_in\[$index\]"] getNet]
    set flops [order_chain [dict get $chains $root] [centre [$block findBTerm "scan_in\[$index\]"]]]

    # End the chain on no synchronizer's first stage, whose output must see a small load
    if {[regexp {\.stage\\?\[0\\?\]} [[lindex $flops end] getName]]} {
        set flops [linsert [lrange $flops 0 end-1] end-1 [lindex $flops end]]
    }

    set previous $scan_in
    foreach inst $flops {
        set data [$inst findITerm SCD]
        $data disconnect
        $data connect $previous
        set previous [[$inst findITerm Q] getNet]
    }
    drive_scan_out "scan_out\[$index\]" $previous
    puts [format "top scan: chain %d on %s, %d flops from %s to %s" $index $root [llength $flops] \
        [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}

# Bring each partition's two chains out to their ports
foreach pair {0 1 2 3} {
    set inst [$block findInst u_pair$pair]
    foreach local {0 1} {
        set pin [$inst findITerm "scan_out\[$local\]"]
        set net [$pin getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block u_pair${pair}_scan_out_$local]
            $pin connect $net
        }
        drive_scan_out "scan_out\[[expr {2 * $pair + $local}]\]" $net
    }
}
puts "top scan: partition chains on scan_out\[7:0\]"

# Split loads into groups of at most the fanout limit, halving along the longer side
proc cluster {loads limit} {
    if {[llength $loads] <= $limit} {
        return [list $loads]
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set loads [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
    set half [expr {[llength $loads] / 2}]
    concat [cluster [lrange $loads 0 $half-1] $limit] [cluster [lrange $loads $half end] $limit]
}

# Gather the loads of a net behind any buffers that placement put on it, and take those buffers out
proc unbuffered_loads {net} {
    set loads {}
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set inst [$term getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            set output [[$inst findITerm X] getNet]
            lappend loads {*}[unbuffered_loads $output]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
        } else {
            lappend loads $term
        }
    }
    return $loads
}

# Drive scan_en through a tree of buffers, each placed at the middle of its loads
set scan_en [$block findNet scan_en]
set buffer_master [[ord::get_db] findMaster $::env(TOP_SCAN_BUFFER)]
set limit $::env(TOP_SCAN_FANOUT)
set loads {}
foreach term [unbuffered_loads $scan_en] {
    $term disconnect
    $term connect $scan_en
    lappend loads [list $term {*}[centre $term]]
}
puts "top scan: scan_en has [llength $loads] loads"
set level 0
set buffers 0
while {[llength $loads] > $limit} {
    set next {}
    set index 0
    foreach group [cluster $loads $limit] {
        set name scan_en_tree_${level}_$index
        set buffer [odb::dbInst_create $block $buffer_master $name]
        set net [odb::dbNet_create $block $name]
        [$buffer findITerm X] connect $net
        set x [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / double([llength $group]))}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set regions [lsort -unique [lmap load $group {[[lindex $load 0] getInst] getRegion}]]
        if {[llength $regions] == 1 && $regions ne "NULL"} {
            $regions addInst $buffer
        }
        foreach load $group {
            set term [lindex $load 0]
            $term disconnect
            $term connect $net
        }
        lappend next [list [$buffer findITerm A] $x $y]
        incr index
        incr buffers
    }
    foreach load $next {
        [lindex $load 0] connect $scan_en
    }
    set loads $next
    incr level
}
puts "top scan: scan_en drives $buffers buffers in $level levels"

save_stage $::env(STAGE)
