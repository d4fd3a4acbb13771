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
read_liberty $::env(SLOW_LIB)
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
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
read_sdc $::env(SDC)
foreach query $queries {
    trace remove execution $query leave note_unmatched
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

# Save the stage as a database and as DEF for the open tools
proc save_stage {name} {
    set path $::env(LEVEL_DIR)/$name
    write_db $path.odb
    write_def $path.def
    puts "save: $path.odb and $path.def"
}
