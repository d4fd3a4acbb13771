# Partition abstract and timing view

source $::env(FLOW_DIR)/load.tcl

set views $::env(LEVEL_DIR)/views
file mkdir $views

# Time the routed partition at this session's one corner, with the extracted wires scaled as the top's are
set corner $::env(TIMING_CORNERS)
set scale 1.0
if {[dict exists $::env(RC_SCALES) $corner]} {
    set scale [dict get $::env(RC_SCALES) $corner]
}
set file [open $::env(SPEF)]
set text [read $file]
close $file
set corner_spef $::env(LEVEL_DIR)/views/final_$corner.spef
set file [open $corner_spef w]
puts -nonewline $file [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
close $file
read_spef $corner_spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Write the abstract with every routing layer up to the supply pins shown as taken over the core
if {$::env(VIEW_LEF) ne ""} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
    puts "views: $::env(VIEW_LEF)"

    # The abstract shows every layer as taken over the whole partition; open the feed-through channel, where the
    # partition's obstructions kept its own shapes off Metal2 to Metal5, to the top's routes on those layers
    set file [open $::env(VIEW_LEF)]
    set lef [read $file]
    close $file
    set obs_at [string first "\n  OBS\n" $lef]
    if {$obs_at < 0} {
        error "views: the abstract has no OBS section"
    }
    set head [string range $lef 0 $obs_at]
    set obs [string range $lef [expr {$obs_at + 1}] end]
    set opened 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        set layer [[$box getTechLayer] getName]
        lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}] x0 y0 x1 y1
        set pattern "(    LAYER $layer ;\n)\\s+RECT\\s+0 0 (\\S+) (\\S+) ;\n"
        if {![regexp $pattern $obs -> line width height] || abs($x1 - $width) > 1e-3 || abs($y1 - $height) > 1e-3} {
            error "views: no whole-partition obstruction on $layer for the channel at ($x0, $y0) to ($x1, $y1)"
        }
        set rects [format "     RECT  0 0 %s %.3f ;\n     RECT  0 %.3f %.3f %s ;\n" $width $y0 $y0 $x0 $height]
        regsub $pattern $obs "\\1$rects" obs
        incr opened
    }
    set file [open $::env(VIEW_LEF) w]
    puts -nonewline $file "$head$obs"
    close $file
    puts "views: the feed-through channel opened on $opened layers of the abstract"
}
write_timing_model -library_name $::env(LEVEL)_$corner $views/$::env(LEVEL)_$corner.lib
puts "views: $views/$::env(LEVEL)_$corner.lib from the routed partition"
