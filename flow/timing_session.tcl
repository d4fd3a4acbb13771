# Timing session on a final netlist

# Read the views and the libraries of each corner
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
define_corners {*}$::env(TIMING_CORNERS)
foreach corner $::env(TIMING_CORNERS) {
    foreach lib [concat $::env(LIB_$corner) $::env(MACRO_LIBS_$corner)] {
        read_liberty -corner $corner $lib
    }
}

# Read the netlist rather than the DEF, whose instance names in the kept modules hold a divider that the
# extracted wires' names don't match
read_verilog $::env(NETLIST)
link_design $::env(LEVEL)

# Read the extracted wires at each corner with their capacitance scaled, as the timing views and the top's stages read them
file mkdir $::env(SESSION_DIR)
set file [open $::env(SPEF)]
set text [read $file]
close $file
foreach corner $::env(TIMING_CORNERS) {
    set scale 1.0
    if {[dict exists $::env(RC_SCALES) $corner]} {
        set scale [dict get $::env(RC_SCALES) $corner]
    }
    set corner_spef $::env(SESSION_DIR)/$corner.spef
    set file [open $corner_spef w]
    puts -nonewline $file [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
    close $file
    read_spef -corner $corner $corner_spef
    file delete $corner_spef
    puts "timing session: $::env(SPEF) at corner $corner, capacitance scaled by $scale"
}
unset text

# Read the constraints with the tree built, and fail on any query in them that matches nothing
set unmatched {}
proc note_unmatched {command code result operation} {
    if {$code == 0 && [llength $result] == 0 && "-quiet" ni $command} {
        lappend ::unmatched $command
    }
}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
    trace add execution $query leave note_unmatched
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
foreach query $queries {
    trace remove execution $query leave note_unmatched
}
set_propagated_clock [all_clocks]
if {[llength $unmatched] > 0} {
    error "timing session: [llength $unmatched] queries in $::env(SDC) match nothing: [join $unmatched {; }]"
}
puts "timing session: $::env(LEVEL) in mode $::env(SIGNOFF_MODE) with $::env(SDC)"
