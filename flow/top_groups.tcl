# Cell groups of the top

# Group each register by the unit it belongs to
proc register_group {name} {
    if {[regexp {^u_alloc_(a|b)/|^u_alloc_ctrl\.} $name]} {
        return 1
    }
    if {[regexp {^u_crossbar\.g_select\[(\d+)\]} $name -> output]} {
        return [expr {2 << ($output / 2)}]
    }
    return 64
}

# Follow a cell's outputs to the registers and pins they reach; crossbar outputs count for their pair
proc sink_mask {term} {
    set inst [$term getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
        if {[regexp {^xout\d_} [[$term getMTerm] getName]]} {
            return [expr {2 << [string range [$inst getName] end end]}]
        }
        return 64
    }
    if {[$master isSequential] && [$master getName] ne $::env(CLOCK_GATE_CELL)} {
        return [register_group [$inst getName]]
    }
    return [reach $inst]
}
proc reach {inst} {
    set name [$inst getName]
    if {[info exists ::reach_mask($name)]} {
        return $::reach_mask($name)
    }
    set ::reach_mask($name) 0
    set mask 0
    foreach term [$inst getITerms] {
        if {![$term isOutputSignal]} continue
        set net [$term getNet]
        if {$net eq "NULL"} continue
        foreach sink [$net getITerms] {
            if {[$sink isInputSignal]} {
                set mask [expr {$mask | [sink_mask $sink]}]
            }
        }
        if {[llength [$net getBTerms]] > 0} {
            set mask [expr {$mask | 64}]
        }
    }
    set ::reach_mask($name) $mask
}

# Name the group of a cell: the loop, the crossbar outputs of a pair, or free
proc cell_group {inst} {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master isSequential] && [$master getName] ne $::env(CLOCK_GATE_CELL)} {
        set mask [register_group $name]
    } elseif {[string match u_alloc_a/* $name] || [string match u_alloc_b/* $name]} {
        set mask 1
    } else {
        set mask [reach $inst]
    }
    switch -- $mask {
        1 { return loop }
        2 { return pair0 }
        4 { return pair1 }
        8 { return pair2 }
        16 { return pair3 }
        default { return free }
    }
}
