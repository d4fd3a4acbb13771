# Partition abstract and timing view

source $::env(FLOW_DIR)/load.tcl

set views $::env(LEVEL_DIR)/views
file mkdir $views

# Time the routed partition at this session's one corner, with the extracted wires
read_spef $::env(SPEF)
set corner $::env(TIMING_CORNERS)
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Write the abstract with every routing layer up to the supply pins shown as taken over the core
if {$::env(VIEW_LEF) ne ""} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
    puts "views: $::env(VIEW_LEF)"
}
write_timing_model -library_name $::env(LEVEL)_$corner $views/$::env(LEVEL)_$corner.lib
puts "views: $views/$::env(LEVEL)_$corner.lib from the routed partition"
