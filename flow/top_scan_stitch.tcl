# Top scan chains

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/top_trees.tcl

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
    set port_buffer [lindex [$scan_in getITerms] 0]
    if {[llength [$scan_in getITerms]] == 1 && [[$port_buffer getInst] findITerm X] ne "NULL"} {
        set scan_in [[[$port_buffer getInst] findITerm X] getNet]
    }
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

# Drive scan_en through a tree of buffers, each placed at the middle of its loads
lassign [build_tree [$block findNet scan_en] scan_en_tree $::env(TOP_SCAN_BUFFER) $::env(TOP_SCAN_FANOUT) \
    $::env(TOP_SCAN_ROOT_BUFFER)] loads buffers levels
puts "top scan: scan_en has $loads loads and drives $buffers buffers in $levels levels"

# Drive scan_mode the same way, because repair sees it held constant and leaves its slew alone
lassign [build_tree [$block findNet scan_mode] scan_mode_tree $::env(TOP_SCAN_BUFFER) $::env(TOP_SCAN_FANOUT) \
    $::env(TOP_SCAN_ROOT_BUFFER)] loads buffers levels
puts "top scan: scan_mode has $loads loads and drives $buffers buffers in $levels levels"

# Drive each reset the same way, found from the flops' reset pins through any buffers that placement added
set roots {}
foreach inst [$block getInsts] {
    set pin [$inst findITerm RESET_B]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
    set net [$pin getNet]
    while {1} {
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} break
        set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$driver ne "NULL" && ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]] && $net ni $roots} {
        lappend roots $net
    }
}
set index 0
foreach net $roots {
    set name [$net getName]
    lassign [build_tree $net reset_tree_$index $::env(TOP_RESET_BUFFER) $::env(TOP_RESET_FANOUT)] loads buffers levels
    puts "top scan: reset $name has $loads loads and drives $buffers buffers in $levels levels"
    incr index
}

# Tie the new cells to the supply nets
global_connect

save_stage $::env(STAGE)
