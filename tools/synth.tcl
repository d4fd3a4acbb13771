# Synthesis of one level

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set_thread_count $::env(SYNTH_THREADS)
puts "synthesis: $top into $out"

# Libraries, slow corner first for the units
read_liberty $::env(SLOW_LIB)
foreach lib $::env(SYNTH_MACRO_LIBS) {
    read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)
read_lef -tech $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(SYNTH_MACRO_LEFS) {
    read_lef $lef
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Sources
set rtl_options [list -top $top]
foreach folder $::env(SYNTH_INCLUDE) {
    lappend rtl_options -include $folder
}
foreach module $::env(SYNTH_BLACKBOX) {
    puts "synthesis: $module stays a black box"
    lappend rtl_options -blackbox $module
}
read_rtl {*}$rtl_options {*}$::env(SYNTH_FILES)

# Keep the lockstep copies apart
foreach module $::env(SYNTH_KEEP) {
    puts "synthesis: keeping $module with its ports"
    set_keep_hierarchy -ports $module
}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Gate clocks from register enables
set_clock_gating -cells $::env(CLOCK_GATE_CELL)

# Constraints of the functional mode
read_sdc -read_dir [file dirname $::env(SIGNOFF_SDC_HELPER)] $::env(SYNTH_SDC)

# Time the asynchronous reset pins at their clock's edge here alone. Synthesis gates no register enable behind a clear
# that is not timed, and the pins reach every clear through the synchronizers' scan bypass, which the functional mode
# holds off.
foreach {port clock} $::env(SYNTH_RESET_CLOCKS) {
    unset_path_exceptions -from [get_ports $port]
    set_input_delay 0.0 -clock [get_clocks $clock] [get_ports $port]
}

# Aim setup short of the period, because synthesis spends all spare time on area and the layout's wires need it back
set setup_margin $::env(SYNTH_SETUP_MARGIN)
if {$setup_margin > 0} {
    puts "synthesis: setup aimed $setup_margin ns short of each clock"
    foreach clock [all_clocks] {
        set_clock_uncertainty -setup [expr {0.25 + $setup_margin}] $clock
    }
}

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

# Reports and netlist
report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_checks -path_count 20 > $out/synth_paths.txt
report_wns > $out/synth_wns.txt
write_netlist $out/synth.v

# Guides for the equivalence check, with the stages and the clock gates
write_hints $out/hints
puts "synthesis: wrote $out/synth.v"
