# Partition power grid

source $::env(FLOW_DIR)/load.tcl

# Supply nets, the macros' array supply on VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: rails, Metal5 across and TopMetal1 down, with the supply pins on TopMetal1
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
# Metal5 straps stop below the feed-through channel that the pins stage left to the top: count the pairs whose
# top edge, with up to half a micron of the grid's own rounding, stays a spacing clear of it
set channel_bottom {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "Metal5"} {
        set channel_bottom [expr {[$box yMin] / double($dbu)}]
        set channel_left [expr {[$box xMin] / double($dbu)}]
    }
}
set m5_straps {}
if {$channel_bottom ne {}} {
    set core_bottom [expr {[[$block getCoreArea] yMin] / double($dbu)}]
    set pair [expr {2 * $::env(PDN_M5_WIDTH) + $::env(PDN_M5_SPACING)}]
    set count [expr {int(floor(($channel_bottom - $::env(PDN_M5_SPACING) - 0.5 - $core_bottom - $::env(PDN_M5_OFFSET) - $pair) \
        / $::env(PDN_M5_PITCH))) + 1}]
    set m5_straps [list -number_of_straps $count]
    puts [format "grid: %d pairs of Metal5 straps, below the feed-through channel at %.2f um" $count $channel_bottom]
}
add_pdn_stripe -grid core -layer Metal5 -width $::env(PDN_M5_WIDTH) -pitch $::env(PDN_M5_PITCH) \
    -offset $::env(PDN_M5_OFFSET) -spacing $::env(PDN_M5_SPACING) {*}$m5_straps
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(PDN_TM1_WIDTH) -pitch $::env(PDN_TM1_PITCH) \
    -offset $::env(PDN_TM1_OFFSET) -spacing $::env(PDN_TM1_SPACING) -extend_to_boundary
# Tie the rails to TopMetal1 only, with narrow via stacks. Rails and Metal5 straps run parallel, so a tie
# between them becomes a via wall along every strap that no Metal2 or Metal4 route can cross.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $::env(PDN_RAIL_VIA_COLUMNS)
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# Macro grid: turned macros have their Metal4 supply pins east to west, under the core grid's TopMetal1.
# Upright ones have them north to south, so Metal5 straps over the macro cross them.
define_pdn_grid -name sram -macro -cells $::env(SRAM_NAME) -halo [list $::env(MACRO_HALO) $::env(MACRO_HALO)]
set turned 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(SRAM_NAME) && [$inst getOrient] in {R90 R270 MXR90 MYR90}} {
        set turned 1
    }
}
if {$turned} {
    add_pdn_connect -grid sram -layers {Metal4 TopMetal1}
} else {
    add_pdn_stripe -grid sram -layer Metal5 -width $::env(PDN_M5_WIDTH) -pitch $::env(PDN_M5_PITCH) \
        -offset $::env(PDN_M5_OFFSET) -spacing $::env(PDN_M5_SPACING)
    add_pdn_connect -grid sram -layers {Metal4 Metal5}
    add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
}

pdngen -failed_via_report $::env(LEVEL_DIR)/pdn_failed_vias.rpt

# Nothing of the grid below TopMetal1 may stand in the feed-through channel
if {$channel_bottom ne {}} {
    set intruders 0
    foreach net {VDD VSS} {
        foreach swire [[$block findNet $net] getSWires] {
            foreach box [$swire getWires] {
                if {[$box yMax] > round($channel_bottom * $dbu) && [$box xMax] > round($channel_left * $dbu)} {
                    if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} {
                        puts [format "grid: %s shape (%.2f, %.2f) to (%.2f, %.2f) in the feed-through channel" $net \
                            [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                            [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
                        incr intruders
                    }
                }
            }
        }
    }
    if {$intruders > 0} {
        error "grid: $intruders supply shapes below TopMetal1 in the feed-through channel"
    }
}
check_power_grid -net VDD
check_power_grid -net VSS

save_stage $::env(STAGE)
