# ============================================================================
# extraction.tcl - routed parasitics as sign-off extracts them
# ============================================================================
# Run in OpenROAD on the layout's DEF. The router's own extractor read
# 7.6% more capacitance on the median net of the low-power layout than
# sign-off's, from the same database and rules, so the reading takes
# sign-off's extractor (run 22).
set out_dir $::env(EXTRACTION_DIR)
file mkdir $out_dir

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(EXTRACTION_DEF)

# Cut resistance
# The extraction rules hold none, so each cut layer takes the technology
# LEF's value, as at sign-off.
set stream [open $::env(TECH_LEF)]
set lines [split [read $stream] \n]
close $stream
set layer ""
set cut ""
set cuts {}
foreach line $lines {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
        set layer $name
        set cut ""
    } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
        set cut $layer
    } elseif {$cut ne "" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
        [[ord::get_db_tech] findLayer $cut] setResistance $ohms
        lappend cuts "$cut $ohms"
        set cut ""
    }
}
if {[llength $cuts] == 0} {
    error "extraction: no cut layer resistance in $::env(TECH_LEF)"
}
puts "extraction: ohms a cut [join $cuts {, }]"

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out_dir/nominal.spef

# Corners
# Sign-off times the slow corner with 112% of the nominal capacitance and
# the fast corner with 88%, the spread of the kit's maximum and minimum
# rule sets.
set stream [open $out_dir/nominal.spef]
set text [read $stream]
close $stream
foreach {corner scale} {slow 1.12 fast 0.88} {
    if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled]} {
        error "extraction: the extraction gives capacitance in another unit than 1 PF"
    }
    set stream [open $out_dir/$corner.spef w]
    puts -nonewline $stream $scaled
    close $stream
    puts "extraction: $corner corner at $scale times the nominal capacitance"
}
