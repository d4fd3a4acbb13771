# Block outputs that a reset reaches through a set or clear

# List every output port, other than those matching the exclude patterns, that a path through a register's set or
# clear pin reaches, with its worst setup slack. The timer leaves set and clear arcs out of its search, so they are
# turned on for the search and off again. With them on, some path must run through a clear and on out of the
# register, or the setting took no effect and an empty list would prove nothing.
proc reset_outputs {exclude} {
    set clears [get_pins -hierarchical -quiet {*/RESET_B */SET_B}]
    if {![llength $clears]} {
        error "reset outputs: the design has no set or clear pin"
    }
    set register_outputs [get_pins -hierarchical -quiet {*/Q */Q_N}]

    set ports {}
    foreach port [all_outputs] {
        set name [get_full_name $port]
        set skip 0
        foreach pattern $exclude {
            if {[string match $pattern $name]} {
                set skip 1
            }
        }
        if {!$skip} {
            lappend ports $port
        }
    }
    if {![llength $ports]} {
        error "reset outputs: no output port left to check"
    }

    set ::sta_preset_clear_arcs_enabled 1
    set control [find_timing_paths -through $clears -through $register_outputs -path_delay max -group_path_count 1 \
        -endpoint_path_count 1]
    if {![llength $control]} {
        set ::sta_preset_clear_arcs_enabled 0
        error "reset outputs: no path through a set or clear with the arcs on, so the setting took no effect"
    }
    set paths [find_timing_paths -through $clears -to $ports -path_delay max -group_path_count 100000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint]
    set found {}
    foreach path $paths {
        lappend found [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
    set ::sta_preset_clear_arcs_enabled 0
    puts "reset outputs: [llength $clears] set and clear pins, [llength $ports] output ports checked,\
        [llength $found] reached through a set or clear"
    return [lsort -index 0 $found]
}
