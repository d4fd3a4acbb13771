# Floorplan and scan targets

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/scan_trace.tcl

set failures 0
proc verdict {item ok detail} {
    if {$ok} {
        puts "check: PASS $item: $detail"
    } else {
        puts "check: FAIL $item: $detail"
        incr ::failures
    }
}
proc microns {value} {
    expr {$value / double($::dbu)}
}

set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

# Sum cells and macros
set cell_area 0.0
set macro_area 0.0
set flops 0
set scan_flops 0
set unlinked_scan 0
set macros {}
set partitions {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        if {[$master getName] eq $::env(SRAM_NAME)} {
            lappend macros $inst
        } else {
            lappend partitions $inst
        }
        continue
    }
    if {[$master isFiller]} continue
    set cell_area [expr {$cell_area + $area}]
    if {[$master isSequential] && [$inst findITerm CLK] ne "NULL" && [$master getName] ne $::env(CLOCK_GATE_CELL)} {
        incr flops
        if {[string match sg13g2_sdf* [$master getName]]} {
            incr scan_flops
            set sources [lmap pin [get_fanin -to [get_pins [$inst getName]/SCE] -startpoints_only -flat -trace_arcs all] {get_full_name $pin}]
            if {"scan_en" ni $sources} {
                incr unlinked_scan
            }
        }
    }
}

# Routing layers held to the specification's limit
set limits [open signoff/$::env(LEVEL).limits.toml]
regexp -line {^top_layer = "(\S+)"} [read $limits] -> top_layer
close $limits
verdict "routing layers" [expr {$::env(MAX_ROUTING_LAYER) eq $top_layer}] "flow routes up to $::env(MAX_ROUTING_LAYER), the limit is $top_layer"

# Scan flops
verdict "scan flops" [expr {$flops > 0 && $scan_flops == $flops && $unlinked_scan == 0}] \
    "$scan_flops of $flops flops are scan flops, $unlinked_scan without scan_en"

# Scan chains: walk each from scan_out back to scan_in over the flops' scan inputs
set expected 0
dict for {clock count} $::env(SCAN_CHAINS) {
    incr expected $count
}
set lengths {}
set domain_lengths {}
set chained 0
set chain_faults {}
for {set index $::env(SCAN_FIRST_CHAIN)} {$index < $::env(SCAN_FIRST_CHAIN) + $expected} {incr index} {
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    if {$scan_out eq "NULL"} {
        lappend chain_faults "no scan_out\[$index\]"
        continue
    }
    lassign [data_source [$scan_out getNet]] kind source
    set length 0
    set clocks {}
    set last $source
    while {$kind eq "inst" && [$source findITerm SCD] ne "NULL" && $length <= $scan_flops} {
        incr length
        set clock [clock_source [$source findITerm CLK]]
        if {$clock ni $clocks} {
            lappend clocks $clock
        }
        lassign [data_source [[$source findITerm SCD] getNet]] kind source
    }
    if {$kind ne "port" || $source ne "scan_in\[$index\]"} {
        lappend chain_faults "chain $index does not start at scan_in\[$index\]"
    }
    if {[llength $clocks] != 1} {
        lappend chain_faults "chain $index mixes clocks $clocks"
    }
    if {$length > 0 && [synchronizer_first $last]} {
        lappend chain_faults "chain $index ends on synchronizer stage [$last getName]"
    }
    lappend lengths $length
    dict lappend domain_lengths [lindex $clocks 0] $length
    incr chained $length
}
set longest [tcl::mathfunc::max 0 {*}$lengths]

# Balance the chains of each clock domain, since a domain's chains shift together
set spread 0
dict for {clock domain} $domain_lengths {
    set spread [expr {max($spread, [tcl::mathfunc::max {*}$domain] - [tcl::mathfunc::min {*}$domain])}]
}
verdict "scan chains" [expr {[llength $chain_faults] == 0 && [llength $lengths] == $expected && $chained == $scan_flops}] \
    "[llength $lengths] of $expected chains hold $chained of $scan_flops scan flops, lengths $lengths [join $chain_faults {, }]"
verdict "scan chain lengths" [expr {$longest <= $::env(SCAN_MAX_LENGTH) && $spread <= 1}] \
    "longest $longest, limit $::env(SCAN_MAX_LENGTH), widest spread within a clock domain $spread"

# Scan enable tree: the port drives buffers and inverters only, each net within the fanout limit
set enable_net [[$block findBTerm scan_en] getNet]
set widest 0
set pending [list $enable_net]
set visited 0
while {[llength $pending] > 0 && $visited < 100000} {
    set pending [lassign $pending net]
    incr visited
    set loads 0
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        incr loads
        set inst [$term getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            lappend pending [[$inst findITerm X] getNet]
        } elseif {[string match sg13g2_inv_* [[$inst getMaster] getName]]} {
            lappend pending [[$inst findITerm Y] getNet]
        }
    }
    set widest [expr {max($widest, $loads)}]
}
verdict "scan enable tree" [expr {$widest <= 8}] "largest fanout in the scan_en tree is $widest"

if {$::env(LEVEL) eq $::env(PARTITION)} {
    # Utilization of cells and macros over the core
    set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    verdict "utilization" [expr {abs($utilization - $::env(CORE_UTILIZATION)) <= 2.0}] \
        [format "%.1f%% of the core, target %s%%" $utilization $::env(CORE_UTILIZATION)]

    # Aspect ratio
    set aspect [expr {[microns [$core dy]] / [microns [$core dx]]}]
    verdict "aspect ratio" [expr {abs($aspect - $::env(CORE_ASPECT_RATIO)) <= 0.05}] [format "%.2f high to 1 wide" $aspect]

    # Macro placement: turned columns on the west and east edges, or an unturned stack
    set column_ok [expr {[llength $macros] == 4}]
    set detail "[llength $macros] macros, $::env(MACRO_LAYOUT)"
    foreach inst $macros {
        set box [$inst getBBox]
        set orientation [$inst getOrient]
        if {$::env(MACRO_LAYOUT) eq "columns"} {
            set west [expr {[$box xMin] == [$core xMin]}]
            set east [expr {[$box xMax] <= [$core xMax] && [$core xMax] - [$box xMax] < 0.48 * $dbu}]
            set good [expr {($west && $orientation eq "R90") || ($east && $orientation eq "R270")}]
        } else {
            set good [expr {$orientation in {R0 MX} && [$box xMin] == [[[lindex $macros 0] getBBox] xMin]}]
        }
        if {!$good} {
            set column_ok 0
            append detail ", [$inst getName] is $orientation at x [microns [$box xMin]]"
        }
    }
    verdict "macro placement" $column_ok $detail

    # Keep-out around the macros
    set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
    set intruders 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set cell [$inst getBBox]
        foreach macro $macros {
            set box [$macro getBBox]
            if {[$cell xMax] > [$box xMin] - $halo && [$cell xMin] < [$box xMax] + $halo \
                    && [$cell yMax] > [$box yMin] - $halo && [$cell yMin] < [$box yMax] + $halo} {
                incr intruders
            }
        }
    }
    verdict "macro keep-out" [expr {$intruders == 0}] "$intruders cells within $::env(MACRO_HALO) um of a macro"

    # Supply pins on TopMetal1
    set supply_ok 1
    foreach name {VDD VSS} {
        set term [$block findBTerm $name]
        if {$term eq "NULL"} {
            set supply_ok 0
            continue
        }
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getName] ne "TopMetal1"} {
                    set supply_ok 0
                }
            }
        }
    }
    verdict "supply pins" $supply_ok "VDD and VSS pins on TopMetal1"
}

if {$::env(LEVEL) eq $::env(TOP)} {
    # Utilization of the top's own cells over the placeable area
    set blocked 0.0
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        set blocked [expr {$blocked + [microns [$box getDX]] * [microns [$box getDY]]}]
    }
    set placeable [expr {$core_area - $macro_area - $blocked}]
    # The placed top stays under the target, because the tree, hold and routed repairs still add about a third;
    # make top-utilization holds the routed layout to the target itself
    set utilization [expr {100.0 * $cell_area / $placeable}]
    verdict "utilization" [expr {$utilization <= $::env(TOP_UTILIZATION)}] \
        [format "%.1f%% of %.0f um2 placeable, target %s%%" $utilization $placeable $::env(TOP_UTILIZATION)]

    # Partitions in a row on the south edge with narrow channels
    set xs [lsort -real [lmap inst $partitions {microns [[$inst getBBox] xMin]}]]
    set row_ok [expr {[llength $partitions] == 4}]
    set widest 0.0
    set sorted [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $partitions]
    foreach left [lrange $sorted 0 end-1] right [lrange $sorted 1 end] {
        set channel [microns [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]]
        set widest [expr {max($widest, $channel)}]
        if {[[$left getBBox] yMin] != [[$right getBBox] yMin]} {
            set row_ok 0
        }
    }
    verdict "partition row" [expr {$row_ok && $widest <= 25.0}] [format "%d partitions, widest channel %.2f um" [llength $partitions] $widest]
}

# Pin sides: link pins south, all others north
set wrong {}
foreach term [$block getBTerms] {
    set name [$term getName]
    if {[$term getSigType] in {POWER GROUND}} continue
    set box [$term getBBox]
    set south [expr {[$box yMin] == [$die yMin]}]
    set north [expr {[$box yMax] == [$die yMax]}]
    if {[regexp {^(rx|tx)\d_} $name]} {
        if {!$south} { lappend wrong $name }
    } elseif {!$north} {
        lappend wrong $name
    }
}
verdict "pin sides" [expr {[llength $wrong] == 0}] "[llength $wrong] pins on the wrong edge [lrange $wrong 0 4]"

puts "check: $failures failed"
if {$failures > 0} {
    exit 1
}
