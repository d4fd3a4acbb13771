# Top pins

source $::env(FLOW_DIR)/load.tcl

set layer $::env(PIN_LAYER)
set track 0.48
set die [$block getDieArea]
set die_top [expr {[$die yMax] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]

# Put each link pin directly south of its partition's own pin
set north {}
set links {}
set placed 0
foreach term [$block getBTerms] {
    set name [$term getName]
    if {[$term getSigType] in {POWER GROUND}} continue
    if {![regexp {^(rx|tx)(\d)_(.*)$} $name -> side port rest]} {
        lappend north $name
        continue
    }
    set pair [$block findInst u_pair[expr {$port / 2}]]
    set pin [$pair findITerm $side[expr {$port % 2}]_$rest]
    if {$pin eq "NULL" || [$pin getNet] ne [$term getNet]} {
        error "top pins: $name does not reach pin $side[expr {$port % 2}]_$rest of u_pair[expr {$port / 2}] by a plain wire"
    }
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    place_pin -pin_name $name -layer $layer -location [list $x 0] -pin_size {0.30 1.00} -force_to_die_boundary
    lappend links $term $pin
    incr placed
}
puts "top pins: $placed link pins under their partitions"

# Buffer each link port in the pin strip, between its pin and the partition's pin. Repair must keep the buffers and
# the port nets as they are.
set strip [lindex [[$block findRegion ports] getBoundaries] 0]
set buffer_cell [[ord::get_db] findMaster $::env(TOP_PORT_BUFFER)]
set row_height [[$buffer_cell getSite] getHeight]
set y [expr {[$strip yMin] + (([$strip yMax] - [$strip yMin]) / $row_height / 2) * $row_height}]
set orient R0
foreach row [$block getRows] {
    if {[lindex [$row getOrigin] 1] == $y} {
        set orient [$row getOrient]
    }
}
set tapped 0
foreach {term pin} $links {
    set name [string map {[ _ ] {}} [$term getName]]
    set port_net [$term getNet]
    set others [lsearch -all -inline -not -exact [$port_net getITerms] $pin]
    if {[llength $others] > 0 && [$term getIoType] ne "INPUT"} {
        error "top pins: [$term getName] reaches more than its partition's pin"
    }
    set inner_net [odb::dbNet_create $block "${name}_link"]
    set buffer [odb::dbInst_create $block $buffer_cell "${name}_buffer"]
    $pin disconnect
    $pin connect $inner_net
    if {[$term getIoType] eq "INPUT"} {
        [$buffer findITerm A] connect $port_net
        [$buffer findITerm X] connect $inner_net
    } else {
        [$buffer findITerm A] connect $inner_net
        [$buffer findITerm X] connect $port_net
    }
    set box [$pin getBBox]
    $buffer setOrient $orient
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] $y
    $buffer setPlacementStatus PLACED
    [$block findRegion ports] addInst $buffer
    $buffer setDoNotTouch 1

    # Feed the top's own loads of an input from a second buffer beside the first, on a net that repair may buffer,
    # so that the port buffer's net stays short
    if {[llength $others] > 0} {
        set top_net [odb::dbNet_create $block "${name}_top"]
        set tap [odb::dbInst_create $block $buffer_cell "${name}_tap"]
        foreach other $others {
            $other disconnect
            $other connect $top_net
        }
        [$tap findITerm A] connect $inner_net
        [$tap findITerm X] connect $top_net
        $tap setOrient $orient
        $tap setLocation [expr {([$box xMin] + [$box xMax]) / 2}] $y
        $tap setPlacementStatus PLACED
        [$block findRegion ports] addInst $tap
        incr tapped
    }
    $port_net setDoNotTouch 1
}
puts "top pins: [expr {[llength $links] / 2}] link ports buffered in the pin strip, $tapped with a second buffer for the top's own loads"

# Order the north pins: AXI4-Lite write channels, clocks and resets in the middle, read channels and test
set write {}
set clocks {clk rst_n axi_clk axi_rst_n}
set read {}
set test {}
foreach name [lsort -dictionary $north] {
    if {$name in $clocks} continue
    if {[regexp {^s_axi_(aw|w|b)} $name]} {
        lappend write $name
    } elseif {[regexp {^s_axi_(ar|r)} $name]} {
        lappend read $name
    } elseif {[regexp {^scan_} $name]} {
        lappend test $name
    } else {
        error "top pins: $name belongs to no north group"
    }
}
set order [concat $write $clocks $read $test]

# Centre the clock on the die, so its trunk starts above the loop fence
set pitch $::env(TOP_NORTH_PIN_PITCH)
set first [expr {$die_right / 2.0 - [llength $write] * $pitch}]
set index 0
foreach name $order {
    set x [expr {round(($first + $index * $pitch) / $track) * $track}]
    place_pin -pin_name $name -layer $layer -location [list $x $die_top] -pin_size {0.30 1.00} -force_to_die_boundary
    incr index
}
puts [format "top pins: %d pins on the north edge from x %.2f to %.2f um, clk at %.2f um" [llength $order] \
    $first [expr {$first + ([llength $order] - 1) * $pitch}] [expr {$first + [llength $write] * $pitch}]]

# Buffer each north port but the clocks and test controls in the top row, unless nothing reads it or it meets only a
# buffer already. The port keeps its net, so that the netlist and the parasitics name it alike, and every other pin
# on it moves behind the buffer.
set top_row NULL
foreach row [$block getRows] {
    if {$top_row eq "NULL" || [lindex [$row getOrigin] 1] > [lindex [$top_row getOrigin] 1]} {
        set top_row $row
    }
}
set buffered 0
foreach name $order {
    if {$name in {clk axi_clk} || $name in $::env(UNBUFFERED_PORTS)} continue
    set term [$block findBTerm $name]
    set port_net [$term getNet]
    set pins [$port_net getITerms]
    if {[llength $pins] == 0} continue
    set plain 1
    foreach pin $pins {
        set buffer_pin [string match sg13g2_buf_* [[[$pin getInst] getMaster] getName]]
        if {!$buffer_pin || [$pin isOutputSignal] != ([$term getIoType] eq "OUTPUT")} {
            set plain 0
        }
    }
    if {$plain && ([$term getIoType] eq "INPUT" || [llength $pins] == 1)} continue
    set base [string map {[ _ ] {}} $name]
    set inner_net [odb::dbNet_create $block "${base}_port"]
    set buffer [odb::dbInst_create $block $buffer_cell "${base}_buffer"]
    if {[$term getIoType] eq "INPUT"} {
        foreach pin [$port_net getITerms] {
            $pin disconnect
            $pin connect $inner_net
        }
        [$buffer findITerm A] connect $port_net
        [$buffer findITerm X] connect $inner_net
    } else {
        foreach pin [$port_net getITerms] {
            $pin disconnect
            $pin connect $inner_net
        }
        [$buffer findITerm A] connect $inner_net
        [$buffer findITerm X] connect $port_net
    }
    set box [lindex [$term getBPins] 0]
    set x [[$box getBBox] xMin]
    $buffer setOrient [$top_row getOrient]
    $buffer setLocation $x [lindex [$top_row getOrigin] 1]
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    if {![string match scan_in* $name]} {
        $port_net setDoNotTouch 1
    }
    incr buffered
}
puts "top pins: $buffered north ports buffered in the top row"

save_stage $::env(STAGE)
