# Scan tracing helpers

# Name the clock port behind a clock pin, walking back over buffers, inverters and clock gates
proc clock_source {term} {
    set net [$term getNet]
    for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# Find the cell that drives a net, walking back over buffers; an input port gives its name
proc data_source {net} {
    for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            return {none {}}
        }
        if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            return [list inst $driver]
        }
        set net [[$driver findITerm A] getNet]
    }
    return {none {}}
}

# Tell whether a flop is the first stage of a synchronizer, by the level's name patterns
proc synchronizer_first {inst} {
    foreach pattern $::env(SCAN_SYNC_FIRST) {
        if {[string match $pattern [$inst getName]]} {
            return 1
        }
    }
    return 0
}
