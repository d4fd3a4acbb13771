# Timing with fill

source $::env(FLOW_DIR)/load.tcl

# Extract and time the routed layout as it is
set ::env(STAGE) fill_timing_bare
source $::env(FLOW_DIR)/top_extract.tcl
report_corner_slacks "fill timing: bare"
report_check_types -max_slew -max_capacitance

# Add the fill squares as the wires of a grounded net, so that the extraction sees them. Grounded fill takes more
# capacitance from a wire than the floating fill of the mask does, so the slack found is a lower bound.
set fill_net [odb::dbNet_create $block FILL]
$fill_net setSpecial
$fill_net setSigType GROUND
set fill_wire [odb::dbSWire_create $fill_net ROUTED]
set listing [open $::env(FILL_SHAPES)]
set count 0
while {[gets $listing line] >= 0} {
    lassign $line layer x0 y0 x1 y1
    odb::dbSBox_create $fill_wire [$tech findLayer $layer] $x0 $y0 $x1 $y1 FILLWIRE
    incr count
}
close $listing
puts "fill timing: $count fill squares added as net FILL"

# Extract and time again with the fill
set ::env(STAGE) fill_timing_filled
source $::env(FLOW_DIR)/top_extract.tcl
report_corner_slacks "fill timing: filled"
report_check_types -max_slew -max_capacitance
