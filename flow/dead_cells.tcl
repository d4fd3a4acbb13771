# Dead cell removal

# Remove every combinational cell whose outputs reach no pin or port, again and again until none is left, and
# return the count and the nets that lost a pin. Flops, latches, clock gates, macros and cells held by
# dont_touch stay, because the equivalence and scan checks name them.
proc remove_dead_cells {block} {
    set kept_patterns {*df* *dl* *lgcp* *antenna* *fill* *decap*}
    set removed 0
    set touched {}
    set found 1
    while {$found} {
        set found 0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock] || [$inst isDoNotTouch]} continue
            set name [$master getName]
            set kept 0
            foreach pattern $kept_patterns {
                if {[string match $pattern $name]} {
                    set kept 1
                }
            }
            if {$kept} continue

            # Count the pins and ports on the outputs' nets
            set outputs {}
            set loads 0
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal]} continue
                set net [$iterm getNet]
                lappend outputs $net
                if {$net eq "NULL"} continue
                incr loads [llength [$net getBTerms]]
                incr loads [expr {[llength [$net getITerms]] - 1}]
            }
            if {[llength $outputs] == 0 || $loads > 0} continue

            # Note the input nets, then take the cell and its own output nets out
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {[$iterm isInputSignal] && $net ne "NULL" && $net ni $touched} {
                    lappend touched $net
                }
            }
            odb::dbInst_destroy $inst
            foreach net $outputs {
                if {$net ne "NULL"} {
                    set touched [lsearch -all -inline -exact -not $touched $net]
                    odb::dbNet_destroy $net
                }
            }
            incr removed
            set found 1
        }
    }

    return [list $removed $touched]
}
