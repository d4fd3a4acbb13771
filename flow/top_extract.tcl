# Extracted wires of the top

# Extract the routed wires. The timer takes them only from a SPEF that it reads, because the extraction alone leaves
# the timing corners with pin loads only (0.033 pF against 0.253 pF on one net of the clock tree).
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
set spef $::env(LEVEL_DIR)/$::env(STAGE).spef
write_spef $spef

# Read the SPEF at each corner with its capacitance scaled, because the kit's rules are nominal and sign-off times
# the slow corner with maximum and the fast corner with minimum wires
set file [open $spef]
set text [read $file]
close $file
foreach {corner scale} $::env(RC_SCALES) {
    set corner_spef [file rootname $spef]_$corner.spef
    set file [open $corner_spef w]
    puts -nonewline $file [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
    close $file
    read_spef -corner $corner $corner_spef
}
