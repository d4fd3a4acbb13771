# Hand-off constraints of one mode

source $::env(FLOW_DIR)/timing_session.tcl

# Name the registers that the port budgets were measured against
foreach name [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $name ,] clock pin
    puts "handoff sdc: $clock port budgets against $pin"
}

# Write the constraints as the timer holds them, with every delay as a number
set written $::env(SESSION_DIR)/written.sdc
write_sdc -no_timestamp -digits 6 $written
set file [open $written]
set lines [split [string trimright [read $file] \n] \n]
close $file
file delete $written

# Keep the tool's body and give it a title of its own
set body [lrange $lines [lsearch -regexp $lines {^[^#]}] end]
foreach line $body {
    if {[regexp {^\s*source\s} $line]} {
        error "handoff sdc: the written constraints source another file: $line"
    }
}
set references [llength [lsearch -all -regexp $body {-reference_pin }]]
set delays [llength [lsearch -all -regexp $body {^set_(input|output)_delay }]]
set file [open $::env(OUT_SDC) w]
puts $file "# $::env(LEVEL) constraints in $::env(SIGNOFF_MODE) mode, from the final layout"
puts $file ""
puts $file [join $body \n]
close $file
puts "handoff sdc: wrote $::env(OUT_SDC), [llength $body] lines, $delays port delays, $references of them against a register"
