# Outputs reached through a set or clear, on one netlist

source [file join [file dirname [info script]] reset_outputs.tcl]

read_liberty $::env(RESET_CASE_LIB)
read_verilog $::env(RESET_CASE_NETLIST)
link_design $::env(RESET_CASE_TOP)
read_sdc $::env(RESET_CASE_SDC)

set found [reset_outputs {}]
foreach entry $found {
    lassign $entry name slack
    puts "reset outputs: $name reached through a set or clear, slack [format %.3f $slack] ns"
}
if {[llength $found]} {
    puts "RESET OUTPUTS FAIL"
    exit 1
}
puts "RESET OUTPUTS PASS"
exit 0
