# ============================================================================
# macro_outputs.tcl - loads and buffers of the SRAM outputs
# ============================================================================
# The SRAMs' DOUT pins may drive at most 64 fF. The platform's view of the
# coefficient macro gives that limit in farads (6.4e-14), which reads as zero
# here, so the flow holds every macro output to MACRO_OUTPUT_MAX_CAP instead
# of leaving it to repair_design.

# Load of each connected macro output: {pin load}
proc macro_output_loads {} {
    set loads {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set pin [get_pins "[plain_name $inst]/[[$iterm getMTerm] getName]"]
            with_output_to_variable text {report_net -digits 4 [get_full_name [get_nets -of_objects $pin]]}
            regexp {Total capacitance: ([0-9.-]+)} $text -> range
            lappend loads [list $iterm [lindex [split $range -] end]]
        }
    }
    return $loads
}

# A pin over the limit gets a buffer just outside the keep-out, across the
# macro edge that is nearest to the pin.
proc buffer_macro_outputs {stage} {
    set dbu    [[ord::get_db_block] getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $::env(MACRO_OUTPUT_BUFFER)]
    set reach  [expr {round(($::env(MACRO_HALO) + 1.0) * $dbu)}]
    set count  0
    foreach entry [macro_output_loads] {
        lassign $entry iterm load
        if {$load <= $::env(MACRO_OUTPUT_MAX_CAP)} continue

        set inst [$iterm getInst]
        set box  [$inst getBBox]
        lassign [$iterm getAvgXY] found x y
        set gaps [dict create \
            south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}] \
            west  [expr {$x - [$box xMin]}] east  [expr {[$box xMax] - $x}]]
        switch [lindex [lsort -stride 2 -index 1 -integer $gaps] 0] {
            south { set y [expr {[$box yMin] - $reach - [$master getHeight]}] }
            north { set y [expr {[$box yMax] + $reach}] }
            west  { set x [expr {[$box xMin] - $reach - [$master getWidth]}] }
            east  { set x [expr {[$box xMax] + $reach}] }
        }

        set net [get_nets -of_objects [get_pins "[plain_name $inst]/[[$iterm getMTerm] getName]"]]
        insert_buffer -net $net -buffer_cell $::env(MACRO_OUTPUT_BUFFER) \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name macro_output_buffer -net_name macro_output
        incr count
    }
    puts "$stage: $count macro outputs over $::env(MACRO_OUTPUT_MAX_CAP) pF buffered at their pins"
}

# Worst load over all macro outputs
proc report_macro_outputs {stage} {
    set worst {"" 0}
    foreach entry [macro_output_loads] {
        if {[lindex $entry 1] > [lindex $worst 1]} {
            set worst $entry
        }
    }
    lassign $worst iterm load
    puts [format "%s: worst macro output load %.4f pF at %s/%s" $stage $load \
        [plain_name [$iterm getInst]] [[$iterm getMTerm] getName]]
}
