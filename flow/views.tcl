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
}
write_timing_model -library_name $::env(LEVEL)_$corner $views/$::env(LEVEL)_$corner.lib
puts "views: $views/$::env(LEVEL)_$corner.lib from the routed partition"
