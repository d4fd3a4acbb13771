# Flat timing across the partitions

set mode $::env(SIGNOFF_MODE)
set corner $::env(FLAT_CORNER)
set model $::env(FLAT_MODEL)
set out $::env(FLAT_OUT)
set partition $::env(PARTITION)
set tag "$model $mode $corner"
file mkdir $out
set failures {}

# Progress, findings and the verdict
proc say {text} {
    puts "$::tag: $text"
    flush stdout
}

proc fail {text} {
    lappend ::failures $text
    say "FAIL $text"
}

proc finish {} {
    if {[llength $::failures]} {
        say "FAIL, [llength $::failures] findings"
        exit 1
    }
    say "PASS"
    exit 0
}

proc ns {value} {
    if {$value eq "INF"} { return $value }
    format %.3f $value
}

# Pass the tool's own messages in a captured report on to the log, and return the other lines
proc report_lines {text} {
    set lines {}
    foreach line [split $text \n] {
        if {[regexp {^\[(WARNING|ERROR) } $line]} {
            puts $line
        } elseif {[string trim $line] ne ""} {
            lappend lines $line
        }
    }
    return $lines
}

# Owner of a pin: a partition instance, or the top for its own cells and ports
proc owner {name} {
    set head [lindex [split $name /] 0]
    if {[llength [split $name /]] > 1 && $head in $::instance_names} { return $head }
    return top
}

# Read the libraries of this corner
say "mode $mode, corner $corner, partitions as [expr {$model eq "flat" ? "logic" : "Liberty views"}]"
foreach library $::env(FLAT_LIBS) {
    read_liberty $library
}

# Read the netlists and link the top
foreach netlist $::env(FLAT_NETLISTS) {
    read_verilog $netlist
}
link_design $::env(TOP)

# Check the partitions' model and that every leaf cell has a library cell
set instances [get_cells -filter "ref_name == $partition" *]
set instance_names [lmap instance $instances { get_full_name $instance }]
if {![llength $instances]} {
    fail "the top has no instance of $partition"
}
foreach instance $instances {
    set name [get_full_name $instance]
    set hierarchical [get_property $instance is_hierarchical]
    if {$model eq "flat" && !$hierarchical} {
        fail "$name is not linked as logic"
    } elseif {$model eq "flat"} {
        say "$name linked as logic, [llength [get_cells $name/*]] cells"
    } elseif {$hierarchical} {
        fail "$name is linked as logic, not as its Liberty view"
    } else {
        say "$name linked as its Liberty view"
    }
}
set leaves [get_cells -hierarchical -filter "is_hierarchical == 0" *]
set unlinked {}
foreach cell $leaves {
    if {[get_property $cell liberty_cell] in {"" NULL}} {
        lappend unlinked [get_full_name $cell]
    }
}
if {[llength $unlinked]} {
    fail "[llength $unlinked] instances have no library cell, first [lrange $unlinked 0 4]"
}
say "[llength $leaves] leaf instances linked"

# Stop here if the design is not linked, since nothing after it would be timed right
if {[llength $failures]} {
    finish
}

# Read the parasitics: the top's file as the flow wrote it, the partition's file once for each instance
proc capacitance_unit {path} {
    set file [open $path]
    set unit ""
    while {[gets $file line] >= 0} {
        if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value name]} {
            set unit "$value $name"
            break
        }
        if {[string match {\*D_NET*} $line]} break
    }
    close $file
    return $unit
}

set top_spef $::env(FLAT_TOP_SPEF)
say "top parasitics: $top_spef, C_UNIT [capacitance_unit $top_spef]"
read_spef $top_spef

if {$model eq "flat"} {
    set partition_spef $::env(FLAT_PARTITION_SPEF)
    set scale $::env(FLAT_PARTITION_SCALE)
    set unit [capacitance_unit $partition_spef]
    if {$scale != 1.0} {
        # Scale the nominal file as the top's flow scales its own, through the capacitance unit
        if {$unit ne "1 PF"} {
            fail "partition parasitics $partition_spef have C_UNIT $unit, not the nominal 1 PF that a scale of $scale needs"
        }
        set file [open $partition_spef]
        set text [read $file]
        close $file
        set scaled $out/[file rootname [file tail $partition_spef]]_$corner.spef
        set file [open $scaled w]
        puts -nonewline $file [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF"]
        close $file
        unset text
        say "partition parasitics: $partition_spef, capacitance scaled by $scale into $scaled"
        set partition_spef $scaled
    } else {
        say "partition parasitics: $partition_spef as written, C_UNIT $unit"
    }
    foreach name $instance_names {
        read_spef -path $name $partition_spef
    }
}

# Read the constraints of this mode with the built trees, after the parasitics, because the port budgets
# count from the mean clock arrival at the registers
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# Read the top's parasitics again, because the loads that the constraints set on the outputs after the first
# reading are not timed until then
read_spef $top_spef
say "constraints: $::env(FLAT_SDC) in mode $mode, clocks [lmap clock [all_clocks] { get_name $clock }] propagated"

# Check that every driver with loads has parasitics
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set missing {}
set partial {}
set list ""
foreach line [report_lines $text] {
    if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
        set list missing
    } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
        set list partial
    } elseif {[regexp {^\s+(\S+)$} $line -> pin] && $list ne ""} {
        lappend $list $pin
    } else {
        fail "annotation report: unparsed line '$line'"
    }
}
set unloaded 0
set loaded {}
foreach name $missing {
    set pin [get_pins $name]
    set net [get_nets -quiet -of_objects $pin]
    set others [expr {$net eq "" ? 0 : [llength [get_pins -quiet -of_objects $net]] - 1}]
    if {$others > 0} {
        lappend loaded $name
    } else {
        incr unloaded
    }
}
say "annotation: [llength $missing] drivers without parasitics, $unloaded of them drive nothing, [llength $partial] in part"
if {[llength $loaded]} {
    fail "[llength $loaded] drivers with loads have no parasitics, first [lrange $loaded 0 4]"
}
if {[llength $partial]} {
    fail "[llength $partial] drivers have parasitics in part only, first [lrange $partial 0 4]"
}

# Paths that reach or leave an object, unconstrained ones included, as end, start and slack
proc search {option object} {
    set found {}
    foreach end [find_timing_paths $option $object -path_delay max -unconstrained -group_path_count 100000 \
        -endpoint_path_count 100] {
        lappend found [list [get_full_name [get_property $end endpoint]] [get_full_name [get_property $end startpoint]] \
            [get_property $end slack]]
    }
    return $found
}

proc bounded {slack} {
    expr {[string is double -strict $slack] && abs($slack) < 1e20}
}

# An input without input delay is asynchronous when it has paths and every one of them has a bound
proc asynchronous_input {name} {
    set paths [search -from [get_ports $name]]
    if {![llength $paths]} { return 0 }
    foreach path $paths {
        if {![bounded [lindex $path 2]]} { return 0 }
    }
    return 1
}

# An unconstrained endpoint passes when only bounded paths from asynchronous inputs reach it, or when it is an
# input that reaches nothing but itself (an unread port)
proc explained_endpoint {name} {
    if {[llength [get_ports -quiet $name]]} {
        foreach path [search -from [get_ports $name]] {
            if {[lindex $path 0] ne $name} { return 0 }
        }
        return "unread input"
    }
    set paths [search -to [get_pins $name]]
    if {![llength $paths]} { return 0 }
    foreach path $paths {
        lassign $path end start slack
        if {$start ni $::asynchronous || ![bounded $slack]} { return 0 }
    }
    return "reached only from asynchronous inputs, within their bound"
}

# Check for unconstrained endpoints and other gaps in the constraints. Asynchronous inputs and what only they
# reach are named rather than failed, because their bound is a maximum delay with no hold check.
with_output_to_variable text { check_setup -verbose }
set groups {}
foreach line [report_lines $text] {
    if {[regexp {^Warning: (.*)$} $line -> finding]} {
        lappend groups [list $finding {}]
    } elseif {[regexp {^\s+(\S+)\s*$} $line -> item] && [llength $groups]} {
        lset groups end 1 [concat [lindex $groups end 1] [list $item]]
    } else {
        fail "check_setup: unparsed line '$line'"
    }
}
set asynchronous {}
foreach group $groups {
    lassign $group finding items
    if {[string match "*input ports missing set_input_delay*" $finding]} {
        foreach item $items {
            if {[asynchronous_input $item]} {
                lappend asynchronous $item
            }
        }
    }
}
foreach group $groups {
    lassign $group finding items
    set left {}
    foreach item $items {
        if {$item in $asynchronous} {
            say "check_setup: $item has no input delay, and every path from it has a bound (asynchronous input)"
        } elseif {[string match "*unconstrained endpoints*" $finding] && [set why [explained_endpoint $item]] ne "0"} {
            say "check_setup: $item is unconstrained, $why"
        } else {
            lappend left $item
        }
    }
    if {[llength $left] || ![llength $items]} {
        fail "check_setup: $finding"
        foreach item [lrange $left 0 9] {
            say "  $item"
        }
    }
}
if {![llength $groups]} {
    say "check_setup: no unconstrained endpoint, unclocked register or loop"
}

# Classify every endpoint's worst path by where it starts and ends
set checks {setup recovery hold removal}
set classes {"within partition" "partition to partition" "top to partition" "partition to top" "within top"}
set check_of_role {setup setup "output setup" setup recovery recovery hold hold "output hold" hold removal removal}

# A path that leaves a partition and comes back into it through the top counts as partition to partition
proc path_class {end start finish} {
    set from [owner $start]
    set to [owner $finish]
    if {$from eq "top" && $to eq "top"} { return "within top" }
    if {$from eq "top"} { return "top to partition" }
    if {$to eq "top"} { return "partition to top" }
    if {$from ne $to} { return "partition to partition" }
    set names [lmap pin [[$end path] pins] { get_full_name $pin }]
    set ends [list [lsearch -exact $names $start] [lsearch -exact $names $finish]]
    if {-1 in $ends} {
        fail "no data path between $start and $finish in the path's pins"
        return "within partition"
    }
    foreach name [lrange $names [tcl::mathfunc::min {*}$ends] [tcl::mathfunc::max {*}$ends]] {
        if {[owner $name] ne $from} { return "partition to partition" }
    }
    return "within partition"
}

set worst {}
set rows {}
foreach side {max min} {
    set ends [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1]
    foreach end $ends {
        set role [$end check_role]
        set check [expr {[dict exists $check_of_role $role] ? [dict get $check_of_role $role] : $role}]
        if {$check ni $checks} {
            lappend checks $check
        }
        set start [get_property $end startpoint]
        set finish [get_property $end endpoint]
        set class [path_class $end [get_full_name $start] [get_full_name $finish]]
        set slack [get_property $end slack]
        set key [list $check $class]
        dict lappend rows $key $slack
        if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
            dict set worst $key [list $slack $side $start $finish]
        }
    }
}

# Print the table and the worst path of each group
set paths $out/paths.txt
close [open $paths w]
say [format "%-9s %-23s %9s %8s %9s %9s  %s" check class endpoints failing "WNS ns" "TNS ns" "worst endpoint"]
foreach check $checks {
    set total_count 0
    set total_failing 0
    set total_tns 0.0
    set total_wns ""
    foreach class $classes {
        set key [list $check $class]
        if {![dict exists $rows $key]} continue
        set slacks [dict get $rows $key]
        set failing [lsearch -all -inline -regexp $slacks {^-}]
        set tns [expr {[llength $failing] ? [tcl::mathop::+ {*}$failing] : 0.0}]
        lassign [dict get $worst $key] wns side start finish
        say [format "%-9s %-23s %9d %8d %9s %9.3f  %s" $check $class [llength $slacks] [llength $failing] [ns $wns] $tns \
            [get_full_name $finish]]
        incr total_count [llength $slacks]
        incr total_failing [llength $failing]
        set total_tns [expr {$total_tns + $tns}]
        if {$total_wns eq "" || $wns < $total_wns} {
            set total_wns $wns
        }
        set from $start
        if {![get_property $start is_port]} {
            set from [get_cells -of_objects $start]
        }
        with_output_to_variable report {
            report_checks -path_delay $side -from $from -to $finish -format full_clock_expanded -fields {cap slew fanout} \
                -digits 3
        }
        set file [open $paths a]
        puts $file "### $check, $class\n[join [report_lines $report] \n]\n"
        close $file
        if {$wns < 0} {
            fail "$check $class: WNS [ns $wns] ns, TNS [format %.3f $tns] ns over [llength $failing] endpoints"
        }
    }
    if {$total_count} {
        say [format "%-9s %-23s %9d %8d %9s %9.3f" $check all $total_count $total_failing [ns $total_wns] $total_tns]
    } else {
        say "$check: no endpoints"
    }
}
say "worst path of each group: $paths"

# Leaf loads of a net, through the ports of the modules on it
proc net_loads {net} {
    set loads {}
    foreach pin [get_pins -quiet -of_objects $net] {
        set direction [get_property $pin direction]
        if {[get_property $pin is_hierarchical]} {
            if {$direction eq "input"} {
                lappend loads {*}[net_loads [get_nets -quiet [get_full_name $pin]]]
            }
        } elseif {$direction eq "input"} {
            lappend loads $pin
        }
    }
    foreach port [get_ports -quiet -of_objects $net] {
        if {[get_property $port direction] eq "output"} {
            lappend loads $port
        }
    }
    return $loads
}

# Leaf loads on the far side of a partition pin
proc pin_loads {pin} {
    if {[get_property $pin direction] ne "input"} {
        return [net_loads [get_nets -quiet -of_objects $pin]]
    }
    if {[get_property $pin is_hierarchical]} {
        return [net_loads [get_nets -quiet [get_full_name $pin]]]
    }
    return [list $pin]
}

# Worst slack of the paths through a partition pin, from its leaf loads. The slack property of a module's own pin
# can miss the worst path through it (2.635 ns against 0.066 ns on one crossbar pin).
proc pin_slack {loads side} {
    set worst INF
    foreach load $loads {
        set slack [get_property $load slack_$side]
        if {$slack ne "INF" && ($worst eq "INF" || $slack < $worst)} {
            set worst $slack
        }
    }
    return $worst
}

# Write the slack at each partition pin, for the comparison of the two partition models. The walk queries the
# partitions' own port nets, which gives a note for every pin, so those notes are silenced while it runs.
foreach {tool number} $::env(FLAT_QUIET_MESSAGES) {
    suppress_message $tool $number
}
set pins_file $out/partition_pins.tsv
set file [open $pins_file w]
puts $file "pin\tdirection\tsetup\thold"
set pin_slacks {}
foreach name $instance_names {
    foreach pin [get_pins -of_objects [get_cells $name]] {
        set loads [pin_loads $pin]
        set setup [pin_slack $loads max]
        set hold [pin_slack $loads min]
        set pin_name [get_full_name $pin]
        set direction [get_property $pin direction]
        if {$direction eq "input"} {
            foreach load $loads {
                if {[sta::is_clock $load]} {
                    set direction clock
                }
            }
        }
        dict set pin_slacks $pin_name [list $direction $setup $hold]
        puts $file "$pin_name\t$direction\t$setup\t$hold"
    }
}
close $file
foreach {tool number} $::env(FLAT_QUIET_MESSAGES) {
    unsuppress_message $tool $number
}
say "slack at [dict size $pin_slacks] partition pins: $pins_file"

# Compare the slack at the partition pins with the flat session of the same mode and corner
if {$model eq "view" && [info exists ::env(FLAT_COMPARE)]} {
    set file [open $::env(FLAT_COMPARE)]
    gets $file
    set flat_slacks {}
    while {[gets $file line] >= 0} {
        set fields [split $line \t]
        if {[llength $fields] != 4} {
            fail "[file tail $::env(FLAT_COMPARE)]: unparsed line '$line'"
            continue
        }
        dict set flat_slacks [lindex $fields 0] [lrange $fields 1 end]
    }
    close $file
    say "partition pins, view against flat, clock pins aside; a positive difference is the view's optimism"
    say [format "%-6s %6s %6s %9s %9s %10s %-24s %10s %s" check pins timed "flat WNS" "view WNS" optimism "at pin" pessimism \
        "at pin"]
    foreach check {setup hold} index {1 2} {
        set compared 0
        set timed 0
        set flat_worst ""
        set view_worst ""
        set differences {}
        dict for {pin values} $pin_slacks {
            if {![dict exists $flat_slacks $pin]} continue
            incr compared
            set view_slack [lindex $values $index]
            set flat_slack [lindex [dict get $flat_slacks $pin] $index]
            if {"clock" in [list [lindex $values 0] [lindex [dict get $flat_slacks $pin] 0]]} continue
            if {$view_slack eq "INF" || $flat_slack eq "INF"} continue
            incr timed
            if {$flat_worst eq "" || $flat_slack < $flat_worst} { set flat_worst $flat_slack }
            if {$view_worst eq "" || $view_slack < $view_worst} { set view_worst $view_slack }
            lappend differences [list [expr {$view_slack - $flat_slack}] $pin $flat_slack $view_slack [lindex $values 0]]
        }
        if {$compared != [dict size $pin_slacks]} {
            set absent [expr {[dict size $pin_slacks] - $compared}]
            fail "$check: $absent partition pins of the view are missing from the flat session"
        }
        if {!$timed} {
            say "$check: no partition pin is timed in both sessions"
            continue
        }
        set differences [lsort -real -decreasing -index 0 $differences]
        lassign [lindex $differences 0] optimism optimistic_pin
        lassign [lindex $differences end] pessimism pessimistic_pin
        say [format "%-6s %6d %6d %9s %9s %10.3f %-24s %10.3f %s" $check $compared $timed [ns $flat_worst] [ns $view_worst] \
            $optimism $optimistic_pin [expr {-$pessimism}] $pessimistic_pin]
        foreach entry [concat [lrange $differences 0 4] [lrange $differences end-1 end]] {
            lassign $entry difference pin flat_slack view_slack direction
            say [format "  %-6s %-40s %-6s flat %8s  view %8s  difference %7.3f" $check $pin $direction [ns $flat_slack] \
                [ns $view_slack] $difference]
        }
        set file [open $out/partition_pins_$check.tsv w]
        puts $file "difference\tpin\tflat\tview\tdirection"
        foreach entry $differences {
            lassign $entry difference pin flat_slack view_slack direction
            puts $file [join [list [format %.3f $difference] $pin $flat_slack $view_slack $direction] \t]
        }
        close $file
    }
}

# Clock arrival at a register's clock pin for one clock and source edge, midway between early and late
proc clock_arrival {pin clock edge} {
    with_output_to_variable text { report_arrival -digits 6 $pin }
    foreach line [report_lines $text] {
        if {![regexp {^\((\S+) ([v^])\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> name mark early late]} {
            fail "report_arrival [get_full_name $pin]: unparsed line '$line'"
            continue
        }
        if {$name eq $clock && $mark eq $edge && [string is double -strict $early] && [string is double -strict $late]} {
            set edge_time [expr {$edge eq "^" ? 0.0 : [get_property [get_clocks $clock] period] / 2}]
            return [expr {($early + $late) / 2 - $edge_time}]
        }
    }
    fail "no arrival of $clock $edge at [get_full_name $pin]"
    return ""
}

# Find the registers that the port groups reach in one stage: first flops after an input, last flops before an output
if {$model eq "flat"} {
    set ports [get_ports $::env(FLAT_SKEW_PORTS)]
    set inputs [get_ports -quiet -filter "direction == input" $ports]
    set outputs [get_ports -quiet -filter "direction == output" $ports]
    set registers {}
    set other {}
    set sides [list $inputs -from $outputs -to]
    foreach {group option} $sides {
        if {![llength $group]} continue
        # Take many paths to each output, because an output can have several last flops
        set per_end [expr {$option eq "-from" ? 1 : $::env(FLAT_FANIN_PATHS)}]
        set ends [find_timing_paths $option $group -path_delay max -group_path_count 100000000 -endpoint_path_count $per_end \
            -unique_paths_to_endpoint]
        if {$option eq "-to"} {
            set counts {}
            foreach end $ends {
                dict incr counts [get_full_name [get_property $end endpoint]]
            }
            dict for {name count} $counts {
                if {$count >= $per_end} {
                    fail "skew: $name has $count or more paths, so its last flops may not all be listed"
                }
            }
        }
        foreach end $ends {
            if {$option eq "-from"} {
                set pin [get_property $end endpoint]
                set clock [$end target_clk]
                set edge [[$end target_clk_edge] transition]
            } else {
                set pin [get_property $end startpoint]
                set clock [$end source_clk]
                set edge ^
            }
            if {[get_property $pin is_port] || $clock in {"" NULL}} continue
            set cell [get_cells -of_objects $pin]
            if {[get_property $cell is_memory] || [get_property $cell is_clock_gate]} {
                dict set other [get_full_name $cell] [get_property $cell ref_name]
                continue
            }
            set clock_pin [get_pins -of_objects $cell -filter "is_register_clock == 1"]
            dict set registers [get_name $clock] [get_full_name $cell] [list $edge [lindex $clock_pin 0]]
        }
    }
    set kinds {}
    dict for {name reference} $other {
        dict incr kinds $reference
    }
    set count 0
    dict for {clock cells} $registers {
        incr count [dict size $cells]
    }
    say "port registers: $count flops one stage from [llength $inputs] inputs and [llength $outputs] outputs\
        ($::env(FLAT_SKEW_PORTS)); reached as well but not held to the window: [expr {[dict size $kinds] ? $kinds : "none"}]"

    # Measure arrival at each register's clock pin, by clock
    set arrivals {}
    dict for {clock cells} $registers {
        dict for {name entry} $cells {
            lassign $entry edge pin
            set time [clock_arrival $pin $clock $edge]
            if {$time ne ""} {
                dict set arrivals $clock $name $time
            }
        }
    }

    # Check each register against the window around its clock's mean. The window is the larger of a share of
    # the period and a floor, as for blocks with macros, because SRAMs sit inside the partitions.
    set share $::env(FLAT_SKEW_SHARE)
    set floor $::env(FLAT_SKEW_FLOOR)
    set skew_file $out/port_registers.tsv
    set file [open $skew_file w]
    puts $file "clock\tregister\tarrival\tfrom mean"
    say [format "%-8s %6s %8s %8s %8s %8s %9s %8s  %s" clock count "min ns" "mean ns" "max ns" "skew ns" "worst off" window \
        "by level"]
    dict for {clock times} $arrivals {
        set values [dict values $times]
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        set period [get_property [get_clocks $clock] period]
        set window [expr {max($share * $period, $floor)}]
        set ranked {}
        set levels {}
        dict for {name time} $times {
            lappend ranked [list [expr {$time - $mean}] $name $time]
            dict incr levels [owner $name]
            puts $file "$clock\t$name\t[format %.4f $time]\t[format %.4f [expr {$time - $mean}]]"
        }
        set ranked [lsort -real -index 0 $ranked]
        set off [expr {max($high - $mean, $mean - $low)}]
        say [format "%-8s %6d %8.3f %8.3f %8.3f %8.3f %9.3f %8.3f  %s" $clock [llength $values] $low $mean $high \
            [expr {$high - $low}] $off $window $levels]
        foreach entry [concat [lrange $ranked 0 2] [lrange $ranked end-2 end]] {
            lassign $entry offset name time
            say [format "  %-8s %-60s %8.3f  %+7.3f from mean" $clock $name $time $offset]
        }
        if {$off > $window} {
            set outside 0
            foreach entry $ranked {
                if {abs([lindex $entry 0]) > $window} {
                    incr outside
                }
            }
            fail "skew: $outside $clock port registers are more than [format %.3f $window] ns from their mean,\
                worst [format %.3f $off] ns"
        }
    }
    close $file
    if {![dict size $arrivals]} {
        fail "skew: no port register found"
    }
    say "port registers and their arrival: $skew_file"
}

# Check that no reset reaches a block output through a set or clear, because the link and AXI4-Lite output registers
# take the reset through their data path. The scan outputs are left out, since the tester reads them only in shift
# mode with the resets held off.
if {$model eq "flat" && $mode eq "func"} {
    source [file join [file dirname [info script]] reset_outputs.tcl]
    foreach entry [reset_outputs {scan_out*}] {
        lassign $entry name slack
        fail "reset: $name is reached through a set or clear, slack [ns $slack] ns"
    }
}

finish
