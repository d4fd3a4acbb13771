# Buffer trees of the top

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

# Rebuild a net as a tree of buffers, each placed at the middle of its loads and in their fence if they share one,
# with a root buffer of its own where the net is a port's; returns the loads, the buffers and the levels
proc build_tree {root prefix master_name limit {root_master ""}} {
    set master [[ord::get_db] findMaster $master_name]
    set loads {}
    set pin_buffers 0
    foreach term [unbuffered_loads $root] {
        $term disconnect
        $term connect $root
        set box [$term getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]

        # Drive a partition's pin from a buffer of its own beside it, because a leaf shared with cells in the band
        # left the pin's slew at the limit
        if {[[[$term getInst] getMaster] isBlock]} {
            set name ${prefix}_pin_$pin_buffers
            set buffer [odb::dbInst_create $::block $master $name]
            set net [odb::dbNet_create $::block ${name}_output]
            [$buffer findITerm X] connect $net
            $term disconnect
            $term connect $net
            [$buffer findITerm A] connect $root
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            set term [$buffer findITerm A]
            incr pin_buffers
        }
        lappend loads [list $term $x $y]
    }
    set count [llength $loads]
    set level 0
    set buffers 0
    while {[llength $loads] > $limit} {
        set next {}
        set index 0
        foreach group [cluster $loads $limit] {
            set name ${prefix}_${level}_$index
            set buffer [odb::dbInst_create $::block $master $name]
            set net [odb::dbNet_create $::block ${name}_output]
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
            [lindex $load 0] connect $root
        }
        set loads $next
        incr level
    }

    # Drive a port's tree from a strong buffer beside its pin, because the port alone drove a trunk across the die
    # whose slew passed the limit, and repair leaves a net that is held constant alone
    set ports [$root getBTerms]
    if {[llength $ports] > 0 && $root_master ne ""} {
        set box [[lindex [[lindex $ports 0] getBPins] 0] getBBox]
        set core [$::block getCoreArea]
        set master [[ord::get_db] findMaster $root_master]
        set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
        set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
        set buffer [odb::dbInst_create $::block $master ${prefix}_root]
        set net [odb::dbNet_create $::block ${prefix}_root_output]
        foreach term [$root getITerms] {
            $term disconnect
            $term connect $net
        }
        [$buffer findITerm A] connect $root
        [$buffer findITerm X] connect $net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr buffers
        incr level
    }
    list $count [expr {$buffers + $pin_buffers}] $level
}
