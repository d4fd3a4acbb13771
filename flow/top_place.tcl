# Top global placement

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/top_fences.tcl

# Close the routing band to logic while cells spread, because global placement treats a soft blockage as free space
set closed {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        set box [$blockage getBBox]
        lappend closed [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# The placer stops on a region that holds no movable cell, which the pin strip is once its buffers are held in place:
# take them out of it while cells spread
set held {}
foreach region [$block getRegions] {
    set movable [lmap inst [$region getRegionInsts] {expr {[$inst isFixed] ? [continue] : $inst}}]
    if {[llength $movable] == 0} {
        foreach inst [$region getRegionInsts] {
            $region removeInst $inst
            lappend held $region $inst
        }
    }
}

# Spread the cells, each fenced group inside its own region
global_placement -timing_driven -routability_driven -density $::env(TOP_PLACE_DENSITY) -pad_left 1 -pad_right 1

foreach {region inst} $held {
    $region addInst $inst
}

# Give each fence the free cells that placement drew into it, so legalization does not push them into the band
lift_off_partitions
join_fences

# Open the band again to the repeaters of the later repairs
foreach blockage $closed {
    odb::dbBlockage_destroy $blockage
}

save_stage $::env(STAGE)
