# Design load for a layout stage

if {$::env(IN_DB) ne ""} {
    puts "load: $::env(IN_DB)"
    read_db $::env(IN_DB)
} else {
    puts "load: $::env(NETLIST)"
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef $::env(MACRO_LEFS) {
        read_lef $lef
    }
}
# Read one corner, or each corner that TIMING_CORNERS names with its own libraries
if {[info exists ::env(TIMING_CORNERS)] && $::env(TIMING_CORNERS) ne ""} {
    define_corners {*}$::env(TIMING_CORNERS)
    foreach corner $::env(TIMING_CORNERS) {
        foreach lib [concat $::env(LIB_$corner) $::env(MACRO_LIBS_$corner)] {
            read_liberty -corner $corner $lib
        }
    }
} else {
    read_liberty $::env(SLOW_LIB)
    foreach lib $::env(MACRO_LIBS) {
        read_liberty $lib
    }
}
if {$::env(IN_DB) eq ""} {
    read_verilog $::env(NETLIST)
    link_design $::env(LEVEL)
}

# Read the constraints and fail on any query in them that matches nothing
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
# Time a built tree as propagated, with the port budgets counted from its mean arrival
set tree_built [expr {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT) eq "1"}]
if {$tree_built} {
    set ::clock_tree_built 1
}
read_sdc $::env(SDC)
foreach query $queries {
    trace remove execution $query leave note_unmatched
}
if {$tree_built} {
    set_propagated_clock [all_clocks]
}
if {[llength $unmatched] > 0} {
    error "load: [llength $unmatched] queries in $::env(SDC) match nothing: [join $unmatched {; }]"
}
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(IN_DB) ne ""} {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]

# Give each cut layer its resistance from the technology LEF again. The platform's RC file sets the vias to a tenth
# of it, and the extracted wires then ran up to 1 ns fast on the top's long nets against the kit's extraction.
set lef [open $::env(TECH_LEF)]
set cut_layer ""
foreach line [split [read $lef] "\n"] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
        set cut_layer ""
        set layer_name $name
    } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
        set cut_layer $layer_name
    } elseif {$cut_layer ne "" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
        [$tech findLayer $cut_layer] setResistance $ohms
        set cut_layer ""
    }
}
close $lef

# Save the stage as a database and as DEF for the open tools
proc save_stage {name} {
    set path $::env(LEVEL_DIR)/$name
    write_db $path.odb
    write_def $path.def
    puts "save: $path.odb and $path.def"
}

# Print the worst setup and hold path ends of each timing corner
proc report_corner_slacks {tag} {
    set corners {}
    if {[info exists ::env(TIMING_CORNERS)]} {
        set corners $::env(TIMING_CORNERS)
    }
    foreach corner $corners {
        puts "$tag: corner $corner"
        report_checks -corner $corner -path_delay max -format end -group_path_count 3 -digits 3
        report_checks -corner $corner -path_delay min -format end -group_path_count 3 -digits 3
    }
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -max -digits 3
    report_tns -min -digits 3
}
