# Partition abstract and timing view

source $::env(FLOW_DIR)/load.tcl

set views $::env(LEVEL_DIR)/views
file mkdir $views
estimate_parasitics -placement

# Write the abstract with every routing layer up to the supply pins shown as taken over the core
write_abstract_lef -bloat_occupied_layers $views/$::env(LEVEL).lef
write_timing_model -library_name $::env(LEVEL)_slow $views/$::env(LEVEL)_slow.lib
puts "views: $views/$::env(LEVEL).lef and $views/$::env(LEVEL)_slow.lib from the placed partition"
