# Antenna violations of a routed layout

# Read the layout from its DEF with the views it was made with
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(IN_DEF)

# Check by the technology LEF's rules and list each violating net with the pin whose gate it endangers
set report $::env(OUT_NETS).rpt
check_antennas -report_file $report
set file [open $report]
set net ""
set pin ""
set found {}
foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*Net:\s+(\S+)} $line -> net]} {
        set pin ""
    } elseif {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} {
    } elseif {[string match *VIOLATED* $line] && $net ne "" && $pin ne "" && "$net $pin" ni $found} {
        lappend found "$net $pin"
    }
}
close $file
set file [open $::env(OUT_NETS) w]
foreach entry $found {
    puts $file $entry
}
close $file
puts "antenna nets: [llength $found] violating pins in $::env(IN_DEF)"
