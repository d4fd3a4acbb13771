# Partition macro placement

source $::env(FLOW_DIR)/load.tcl

set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Find each macro's local port and word from the crossbar output that its read data reaches
proc macro_slot {inst} {
    set read_pin [get_pins [$inst getName]/B_DOUT\[0\]]
    foreach capture [get_fanout -from $read_pin -endpoints_only -flat] {
        set register [get_cells -of_objects $capture]
        foreach output [get_pins -of_objects $register -filter "direction == output"] {
            foreach end [get_fanout -from $output -endpoints_only -flat] {
                if {[regexp {^xin([01])_code\[(\d+)\]$} [get_full_name $end] -> port bit]} {
                    return [list $port [expr {$bit / 32}]]
                }
            }
        }
    }
    error "macros: [$inst getName] reaches no xin<l>_code pin through one register"
}

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lassign [macro_slot $inst] port word
        dict set macros $port $word $inst
        puts "macros: [$inst getName] holds port $port word $word"
    }
}
if {[llength [dict keys $macros]] != 2 || [llength [dict keys [dict get $macros 0]]] != 2 \
        || [llength [dict keys [dict get $macros 1]]] != 2} {
    error "macros: expected a low and a high word for each local port, found $macros"
}

set master [[ord::get_db] findMaster $::env(SRAM_NAME)]
set length [expr {[$master getWidth] / double($dbu)}]
set depth [expr {[$master getHeight] / double($dbu)}]
set gap $::env(MACRO_GAP)

if {$::env(MACRO_LAYOUT) eq "columns"} {
    # Turn the columns so that the pins face the central region: port 0 on the west edge, port 1 on the east
    set column_height [expr {2 * $length + $gap}]
    set column_bottom [expr {$core_bottom + floor(($core_top - $core_bottom - $column_height) / 2.0 / 3.78) * 3.78}]
    foreach port {0 1} {
        if {$port == 0} {
            set x $core_left
            set orientation R90
        } else {
            set x [expr {floor(($core_right - $depth) / 0.48) * 0.48}]
            set orientation R270
        }
        foreach word {0 1} {
            set y [expr {$column_bottom + $word * ($length + $gap)}]
            dict set spots $port $word [list $x $y $orientation]
        }
    }
} elseif {$::env(MACRO_LAYOUT) eq "stack"} {
    # Stack the macros unturned in the middle, four high, each port's pair facing across its own channel
    set channel $::env(MACRO_CHANNEL)
    set stack_height [expr {4 * $depth + 2 * $channel + $gap}]
    set x [expr {$core_left + floor(($core_right - $core_left - $length) / 2.0 / 0.48) * 0.48}]
    set y [expr {$core_bottom + floor(($core_top - $core_bottom - $stack_height) / 2.0 / 3.78) * 3.78}]
    foreach port {0 1} {
        dict set spots $port 0 [list $x $y MX]
        set y [expr {$y + $depth + $channel}]
        dict set spots $port 1 [list $x $y R0]
        set y [expr {$y + $depth + $gap}]
    }
} else {
    error "macros: MACRO_LAYOUT is '$::env(MACRO_LAYOUT)', expected columns or stack"
}

foreach port {0 1} {
    foreach word {0 1} {
        lassign [dict get $spots $port $word] x y orientation
        set inst [dict get $macros $port $word]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
        $inst setPlacementStatus FIRM
        puts [format "macros: %s at (%.2f, %.2f) %s" [$inst getName] $x $y $orientation]
    }
}

# Fail on a macro outside the core, off the manufacturing grid or over another
set grid [$tech getManufacturingGrid]
set placed [concat [dict values [dict get $macros 0]] [dict values [dict get $macros 1]]]
foreach inst $placed {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "macros: [$inst getName] lies outside the core"
    }
    foreach value [list [$box xMin] [$box yMin]] {
        if {$value % $grid != 0} {
            error "macros: [$inst getName] is off the manufacturing grid"
        }
    }
    foreach other $placed {
        if {$other eq $inst} continue
        set next [$other getBBox]
        if {[$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
            error "macros: [$inst getName] overlaps [$other getName]"
        }
    }
}

# Keep cells off the macros' edges and out of short rows beside them
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

save_stage $::env(STAGE)
