# Scan flop swap

source $::env(FLOW_DIR)/load.tcl

set scan_twin [dict create {*}$::env(SCAN_MAP)]
set scan_enable [$block findNet scan_en]
set scan_mode [$block findNet scan_mode]
if {$scan_enable eq "NULL" || $scan_mode eq "NULL"} {
    error "scan: the design has no scan_en or scan_mode net"
}

# Replace each plain flop by its scan twin under the same name; the chains are stitched after placement
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![dict exists $scan_twin [$master getName]]} continue
    set name [$inst getName]
    set nets {}
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set nets [[$term getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $scan_twin [$master getName]]] $name]
    dict for {pin net} $nets {
        [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $scan_enable
    # Hold the flop's own value on its scan input until the chains are stitched
    [$twin findITerm SCD] connect [dict get $nets Q]
    incr swapped
}
puts "scan: $swapped flops swapped"

# Open every inferred clock gate in test, as the wrapped ones already are, by moving its tied-low test enable
set opened 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(CLOCK_GATE_CELL)} continue
    set test [$inst findITerm SCE]
    set net [$test getNet]
    set tied 0
    if {$net ne "NULL"} {
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal] && [[[$driver getInst] getMaster] getName] eq "sg13g2_tielo"} {
                set tied 1
            }
        }
    }
    if {!$tied} continue
    $test disconnect
    $test connect $scan_mode
    incr opened
}
puts "scan: $opened clock gates opened by scan_mode"

# Remove the tie cells that the opened clock gates no longer use
source $::env(FLOW_DIR)/dead_cells.tcl
lassign [remove_dead_cells $block] removed
puts "scan: $removed cells removed that drove nothing"

global_connect
save_stage $::env(STAGE)
