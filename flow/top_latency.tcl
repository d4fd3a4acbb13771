# Clock latency of the top

# Report the latency at the top's registers, and with the partitions' own tree delay added at their pins
foreach corner $::env(TIMING_CORNERS) {
    puts "top latency: corner $corner"
    report_clock_latency -corner $corner -digits 3
    report_clock_latency -corner $corner -include_internal_latency -digits 3
    report_clock_skew -corner $corner -include_internal_latency -digits 3
}

# Report hold between the two clocks, which the trees must keep balanced at the crossing registers
foreach {from to} {clk axi_clk axi_clk clk} {
    report_checks -path_delay min -from [get_clocks $from] -to [get_clocks $to] -format end -digits 3
}
