# Clock balance of the top

# Average the latest arrival over clock pins
proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    expr {$sum / [llength $pins]}
}

# Clock pins of the registers of one clock, clock gates left out
proc register_clock_pins {clock} {
    set pins {}
    foreach pin [get_pins -hierarchical */CLK] {
        if {[get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name] eq $::env(CLOCK_GATE_CELL)} continue
        if {[get_full_name [get_property $pin clocks]] eq $clock} {
            lappend pins $pin
        }
    }
    return $pins
}

# Clock pins of the partitions
proc partition_clock_pins {} {
    get_pins [lmap cell [get_cells -filter "ref_name == $::env(PARTITION)" *] {string cat [get_full_name $cell] /clk}]
}

# Clock pins of the registers on each side of the crossings between clk and axi_clk, as a list of the two
proc crossing_clock_pins {} {
    set sides [dict create clk {} axi_clk {}]
    foreach {from to} {axi_clk clk clk axi_clk} {
        foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -group_path_count 1000 -endpoint_path_count 1] {
            foreach {point side} [list startpoint $from endpoint $to] {
                set cell [get_cells -of_objects [get_property $path $point]]
                set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
                if {[llength $clock_pin] > 0} {
                    dict lappend sides $side [get_full_name $clock_pin]
                }
            }
        }
    }
    list [get_pins [lsort -unique [dict get $sides clk]]] [get_pins [lsort -unique [dict get $sides axi_clk]]]
}

# Keep the nets that join a partition straight to a port as they are, because no row lies near them for a buffer
# and a repair would lead them round the partitions
proc keep_link_nets {} {
    set kept 0
    foreach net [$::block getNets] {
        if {[llength [$net getBTerms]] == 0 || [$net getSigType] ne "SIGNAL"} continue
        set terms [$net getITerms]
        if {[llength $terms] == 0} continue
        set linked 1
        foreach term $terms {
            if {![[[$term getInst] getMaster] isBlock]} {
                set linked 0
                break
            }
        }
        if {$linked} {
            set_dont_touch [$net getName]
            incr kept
        }
    }
    return $kept
}

# Read a partition's own tree delay from its slow view, the mean of the shortest and longest at a clock slew of
# about 0.06 ns (the fourth point of the table)
proc partition_tree_delay {} {
    set text [read [set file [open $::env(MACRO_LIBS_slow)]]]
    close $file
    set delays {}
    foreach kind {min_clock_tree_path max_clock_tree_path} {
        if {![regexp "timing_type : $kind;\[^v\]*values\\(\"(\[^\"\]*)\"" $text -> row]} {
            error "top balance: no $kind in $::env(MACRO_LIBS_slow)"
        }
        lappend delays [lindex [split $row ,] 3]
    }
    expr {([lindex $delays 0] + [lindex $delays 1]) / 2.0}
}

# Move the given loads of a net behind a new buffer placed at x, y (database units); returns the buffer's output net.
# The net's name differs from the buffer's, because a netlist cannot give a net and a cell the same name.
proc buffer_loads {net loads master_name name x y} {
    set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $master_name] $name]
    set output [odb::dbNet_create $::block ${name}_output]
    $output setSigType CLOCK
    foreach term $loads {
        $term disconnect
        $term connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $output
}

# Take out the buffer nearest the root of a delay chain, joining its loads to its input net
proc unbuffer_first {prefix count} {
    set buffer [$::block findInst ${prefix}_[expr {$count - 1}]]
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm X] getNet]
    set loads [lmap term [$output getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
    odb::dbInst_destroy $buffer
    foreach term $loads {
        $term disconnect
        $term connect $input
    }
    odb::dbNet_destroy $output
}

# Loads of a clock port's net other than the given instances
proc root_loads {port skip} {
    set loads {}
    foreach term [[[$::block findBTerm $port] getNet] getITerms] {
        if {[$term isInputSignal] && [[$term getInst] getName] ni $skip} {
            lappend loads $term
        }
    }
    return $loads
}

# Grow or shorten the delay chain at a clock port until the later pins' mean arrival meets the earlier ones' plus an
# offset, timing each step with the given command, and keep the length that comes nearest. The chain's buffers are
# named PREFIX_0 (next to the tree) up to PREFIX_N-1 (at the port).
proc balance_chain {port prefix skip early late offset refresh} {
    set master $::env(TOP_CLOCK_DELAY_BUFFER)
    set count 0
    while {[$::block findInst ${prefix}_$count] ne "NULL"} {
        unset_dont_touch ${prefix}_$count
        incr count
    }
    set box [[$::block findBTerm $port] getBBox]
    set gap [expr {[mean_arrival $early] + $offset - [mean_arrival $late]}]
    set direction [expr {$gap > 0 ? 1 : -1}]
    while {$count < 60 && ($direction > 0 || $count > 0)} {
        if {$direction > 0} {
            set net [[$::block findBTerm $port] getNet]
            buffer_loads $net [root_loads $port $skip] $master ${prefix}_$count [$box xMin] [expr {[$box yMin] - 20000}]
            incr count
        } else {
            unbuffer_first $prefix $count
            incr count -1
        }
        {*}$refresh
        set next [expr {[mean_arrival $early] + $offset - [mean_arrival $late]}]
        if {$next * $direction <= 0} {
            # Step back where the last step overshot by more than the gap before it
            if {abs($next) > abs($gap)} {
                if {$direction > 0} {
                    incr count -1
                    unbuffer_first $prefix [expr {$count + 1}]
                } else {
                    set net [[$::block findBTerm $port] getNet]
                    buffer_loads $net [root_loads $port $skip] $master ${prefix}_$count [$box xMin] [expr {[$box yMin] - 20000}]
                    incr count
                }
                {*}$refresh
            }
            break
        }
        set gap $next
    }
    for {set index 0} {$index < $count} {incr index} {
        set_dont_touch ${prefix}_$index
    }
    return $count
}

# Add one buffer ahead of each partition's clock pin, numbered after the pads it has
proc pad_partitions {pins} {
    foreach pin $pins {
        set name [get_full_name [get_cells -of_objects $pin]]
        set term [[$::block findInst $name] findITerm clk]
        set pads 0
        while {[$::block findInst ${name}_clock_pad_$pads] ne "NULL"} {
            incr pads
        }
        set box [$term getBBox]
        buffer_loads [$term getNet] [list $term] $::env(TOP_CLOCK_DELAY_BUFFER) ${name}_clock_pad_$pads [$box xMin] \
            [expr {[$box yMax] + 3000}]
        set_dont_touch ${name}_clock_pad_$pads
    }
}

# Pad the partitions clocked earlier than the latest one by over 0.05 ns, in up to four rounds; returns the pads
proc pad_early_partitions {pins refresh} {
    set count 0
    for {set round 0} {$round < 4} {incr round} {
        set latest [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin arrival_max_rise}]]
        set early [lmap pin $pins {expr {$latest - [get_property $pin arrival_max_rise] > 0.05 ? $pin : [continue]}}]
        if {[llength $early] == 0} break
        pad_partitions $early
        {*}$refresh
        incr count [llength $early]
    }
    return $count
}

# Clock the top's registers with a reference partition's registers: pad every partition's clock while the registers
# are late, then shorten or grow the chain at the port while they are early
proc balance_partitions {partition_clocks reference register_clocks tree_delay skip refresh} {
    set pads 0
    set gap [expr {[mean_arrival $register_clocks] - [mean_arrival $reference] - $tree_delay}]
    while {$gap > 0.05 && $pads < 10} {
        pad_partitions $partition_clocks
        {*}$refresh
        incr pads
        set gap [expr {[mean_arrival $register_clocks] - [mean_arrival $reference] - $tree_delay}]
    }
    set chain [balance_chain clk clk_delay $skip $reference $register_clocks $tree_delay $refresh]
    list $pads $chain
}
