# Timing figures of one set of constraints

source $::env(FLOW_DIR)/timing_session.tcl

set figures [open $::env(OUT_FIGURES) w]
puts $figures "# $::env(LEVEL) $::env(SIGNOFF_MODE) $::env(SDC)"

# Worst and total negative slack of each corner
foreach corner $::env(TIMING_CORNERS) {
    foreach {check side} {setup -max hold -min} {
        puts $figures "worst_$check\t$corner\t[sta::worst_slack -scene $corner $side]"
        puts $figures "tns_$check\t$corner\t[sta::total_negative_slack -scene $corner $side]"
    }
}

# Clocks, once timed, since a generated clock has no period before
foreach clock [lsort -index 0 [lmap clock [all_clocks] { list [get_full_name $clock] $clock }]] {
    lassign $clock name object
    puts $figures "clock\t$name\t[get_property $object period]"
}

# Slack at every endpoint and every port, worst over the corners; an unconstrained one has none
set constrained {setup 0 hold 0}
set endpoints [lsort -index 0 [lmap pin [sta::endpoints] { list [get_full_name $pin] $pin }]]
foreach endpoint $endpoints {
    lassign $endpoint name pin
    foreach {check property} {setup slack_max hold slack_min} {
        set slack [get_property $pin $property]
        if {[string is double -strict $slack] && abs($slack) < 1e6} {
            dict incr constrained $check
        }
        puts $figures "endpoint_$check\t$name\t$slack"
    }
}
set ports [lsort -index 0 [lmap port [get_ports *] { list [get_full_name $port] $port }]]
foreach entry $ports {
    lassign $entry name port
    foreach {check property} {setup slack_max hold slack_min} {
        puts $figures "port_$check\t$name\t[get_property $port $property]"
    }
}
foreach check {setup hold} {
    puts $figures "constrained_endpoints\t$check\t[dict get $constrained $check]"
}
close $figures

puts "sdc figures: [llength $endpoints] endpoints, [dict get $constrained setup] constrained for setup and\
    [dict get $constrained hold] for hold, [llength $ports] ports, in $::env(OUT_FIGURES)"
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4
