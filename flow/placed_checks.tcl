# Checks and reports of a placed stage

# Fail on supply pins that no net reaches, as cells added by repair come without them
set loose {}
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        if {[$term getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
            lappend loose [$inst getName]/[[$term getMTerm] getName]
        }
    }
}
if {[llength $loose] > 0} {
    error "checks: [llength $loose] supply pins are unconnected, such as [lrange $loose 0 4]"
}
check_power_grid -net VDD
check_power_grid -net VSS

# Fail on unconstrained endpoints and other gaps in the constraints
if {![check_setup -verbose]} {
    error "checks: check_setup found gaps in the constraints of $::env(SDC)"
}

# Placed timing at the slow corner with ideal clocks
estimate_parasitics -placement
set reports $::env(LEVEL_DIR)/reports
file mkdir $reports
set prefix $reports/$::env(STAGE)
report_worst_slack -max -digits 3
report_tns -digits 3
report_wns -digits 3
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew input_pin} \
    -digits 3 > ${prefix}_paths.txt
report_checks -path_delay max -group_path_count 500 -format end -digits 3 > ${prefix}_ends.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_electrical.txt
report_design_area
puts "checks: paths in ${prefix}_paths.txt"
