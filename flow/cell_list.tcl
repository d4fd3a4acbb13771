# Cell list of a stage

read_db $::env(IN_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set out [open $::env(OUT_LIST) w]

# List the regions and the routing band's soft blockages
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        puts $out [format "region %s %.3f %.3f %.3f %.3f" [$region getName] [expr {[$box xMin] / $dbu}] \
            [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
    }
}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} continue
    set box [$blockage getBBox]
    puts $out [format "band - %.3f %.3f %.3f %.3f" [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
        [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}

# List every standard cell with its master, area and place
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    lassign [$inst getLocation] x y
    puts $out [format "cell %s %s %.4f %.3f %.3f" [$inst getName] [$master getName] \
        [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}] [expr {$x / $dbu}] [expr {$y / $dbu}]]
}
close $out
puts "cell list: [llength [$block getInsts]] instances of $::env(IN_DB) in $::env(OUT_LIST)"
