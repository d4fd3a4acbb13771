# Scan chains stitched by location

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/scan_trace.tcl

# Sort the scan flops by the clock port that reaches them
set domains {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    set clock [clock_source [$inst findITerm CLK]]
    if {![dict exists $::env(SCAN_CHAINS) $clock]} {
        error "scan: [$inst getName] is clocked from '$clock', which has no chain in SCAN_CHAINS"
    }
    dict lappend domains $clock $inst
}

# Tell whether a flop's reset pin comes from logic rather than a tie cell
proc cleared_by_reset {inst} {
    set pin [$inst findITerm RESET_B]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
        return 0
    }
    foreach driver [[$pin getNet] getITerms] {
        if {[$driver isOutputSignal] && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
            return 0
        }
    }
    return 1
}

# Order flops down one strip and back up the next, row by row, alternating along each row
proc snake {flops downward} {
    set rows {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        dict lappend rows $y [list $x $inst]
    }
    set order [expr {$downward ? "-decreasing" : "-increasing"}]
    set result {}
    set forward 1
    foreach y [lsort -integer $order [dict keys $rows]] {
        set direction [expr {$forward ? "-increasing" : "-decreasing"}]
        foreach entry [lsort -integer $direction -index 0 [dict get $rows $y]] {
            lappend result [lindex $entry 1]
        }
        set forward [expr {!$forward}]
    }
    return $result
}

set first_chain $::env(SCAN_FIRST_CHAIN)
dict for {clock count} $::env(SCAN_CHAINS) {
    if {![dict exists $domains $clock]} {
        error "scan: no scan flop is clocked from $clock"
    }
    # Split the domain into strips of equal length from west to east
    set flops [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} \
        [dict get $domains $clock]]
    set total [llength $flops]
    for {set chain 0} {$chain < $count} {incr chain} {
        set index [expr {$first_chain + $chain}]
        set strip [lrange $flops [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
        set half [expr {[llength $strip] / 2}]
        set order [concat [snake [lrange $strip 0 [expr {$half - 1}]] 1] [snake [lrange $strip $half end] 0]]

        # Start with synchronizer first stages, so that none can end the chain
        set synchronizers {}
        set others {}
        foreach inst $order {
            if {[synchronizer_first $inst]} {
                lappend synchronizers $inst
            } else {
                lappend others $inst
            }
        }
        set order [concat $synchronizers $others]

        # End on a flop that the reset clears, so that scan_out is known once the core is out of reset
        for {set last [expr {[llength $order] - 1}]} {$last >= 0} {incr last -1} {
            if {[cleared_by_reset [lindex $order $last]]} break
        }
        if {$last < 0} {
            error "scan: chain $index has no flop that the reset clears"
        }
        set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

        # Wire scan_in through every flop to scan_out
        set scan_in [$block findBTerm "scan_in\[$index\]"]
        set scan_out [$block findBTerm "scan_out\[$index\]"]
        if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
            error "scan: the level has no scan_in\[$index\] or scan_out\[$index\]"
        }
        set previous [$scan_in getNet]
        foreach inst $order {
            set data [$inst findITerm SCD]
            $data disconnect
            $data connect $previous
            set output [$inst findITerm Q]
            set previous [$output getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "scan_q_[$inst getName]"]
                $output connect $previous
            }
        }

        # Take scan_out off its tie cell and onto a buffer of its own at the pin. The last flop can drive a
        # functional port too, and a net that reaches two ports gave both a slew over the limit at the top.
        set tied [$scan_out getNet]
        $scan_out disconnect
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(PORT_BUFFER_CELL)] "scan_out_buffer_$index"]
        set port_net [odb::dbNet_create $block "scan_out_net_$index"]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm X] connect $port_net
        $scan_out connect $port_net
        set pin [lindex [$scan_out getBPins] 0]
        set core [$block getCoreArea]
        set x [expr {min(max([[$pin getBBox] xMin], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
        set y [expr {min(max([[$pin getBBox] yMin], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
            set loads 0
            foreach iterm [$tied getITerms] {
                if {[$iterm isInputSignal]} {
                    incr loads
                }
            }
            if {$loads == 0} {
                foreach iterm [$tied getITerms] {
                    odb::dbInst_destroy [$iterm getInst]
                }
                odb::dbNet_destroy $tied
            }
        }
        puts "scan: chain $index on $clock holds [llength $order] flops, [llength $synchronizers] synchronizer stages first"
    }
    incr first_chain $count
}

# Remove the cells that only drove the flops' own scan inputs
source $::env(FLOW_DIR)/dead_cells.tcl
lassign [remove_dead_cells $block] removed
puts "scan: $removed cells removed that drove nothing"

# Buffer any long chain link, then legalize
estimate_parasitics -placement
repair_design
detailed_placement
global_connect
check_placement -verbose

source $::env(FLOW_DIR)/placed_checks.tcl
write_verilog $::env(LEVEL_DIR)/$::env(STAGE).v
puts "scan: wrote $::env(LEVEL_DIR)/$::env(STAGE).v"
save_stage $::env(STAGE)
