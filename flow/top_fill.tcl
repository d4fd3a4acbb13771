# Top fill

source $::env(FLOW_DIR)/load.tcl

# Fill the rows with plain fill cells, because the kit's decap cells break rule M1.b beside routed wires
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

save_stage $::env(STAGE)
