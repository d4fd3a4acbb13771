# Top placement regions

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/top_groups.tcl

# Fill the fences that the floorplan marked out, after the scan swap has made the flops anew
set regions [dict create loop [$block findRegion loop]]
foreach index {0 1 2 3} {
    dict set regions pair$index [$block findRegion crossbar$index]
}
dict for {group region} $regions {
    if {$region eq "NULL"} {
        error "top regions: the floorplan has no region for $group"
    }
}
set counts [dict create loop 0 pair0 0 pair1 0 pair2 0 pair3 0 free 0]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getRegion] ne "NULL"} continue
    set group [cell_group $inst]

    # Keep the reset synchronizers under the north pins, where rst_n and axi_rst_n enter over the loop fence
    if {[regexp {^u_(core|axi)_reset\.} [$inst getName]]} {
        set group loop
    }
    dict incr counts $group
    if {[dict exists $regions $group]} {
        [dict get $regions $group] addInst $inst
    }
}
dict for {group count} $counts {
    puts [format "top regions: %-5s %5d cells" $group $count]
}

save_stage $::env(STAGE)
