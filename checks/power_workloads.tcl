# Power of one workload

# Read the typical corner
foreach library $::env(POWER_LIBS) {
    read_liberty $library
}

# Link the routed top and its partitions, flat
foreach netlist $::env(POWER_NETLISTS) {
    read_verilog $netlist
}
link_design $::env(POWER_TOP)

# Read the functional constraints and the parasitics of each level
read_sdc $::env(POWER_SDC)
read_spef $::env(POWER_TOP_SPEF)
foreach instance $::env(POWER_PARTITIONS) {
    read_spef -path $instance $::env(POWER_PARTITION_SPEF)
}
puts "power: design and parasitics read"

# Read the window's activity. The command comes from POWER_READ_ACTIVITY, because tools differ in how they
# give a dump of nets to pins and cut it to a window.
set vcd $::env(POWER_VCD)
set begin_ps $::env(POWER_BEGIN_PS)
set end_ps $::env(POWER_END_PS)
eval $::env(POWER_READ_ACTIVITY)
set reports $::env(POWER_REPORTS)
report_activity_annotation > $reports/annotation.txt
puts "power: activity read"

# Report the design and its SRAMs
report_power -digits 4 > $reports/power.txt
set srams [get_cells -hierarchical -filter "ref_name == $::env(POWER_SRAM_CELL)"]
report_power -digits 4 -instances $srams > $reports/sram.txt
puts "power: reports written"
