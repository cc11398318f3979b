# ============================================================================
# handover.tcl - delays of the final layout for the handover bench
# ============================================================================

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
# The setup script reads the slow views without a corner, which the timer
# refuses once corners are defined, so its reads are sent to the slow corner.
define_corners slow fast
rename read_liberty read_liberty_of_corner
proc read_liberty {file} {
    read_liberty_of_corner -corner slow $file
}
source [file join [file dirname [info script]] .. flow setup.tcl]
rename read_liberty {}
rename read_liberty_of_corner read_liberty
source [file join [file dirname [info script]] clock_phases.tcl]

read_liberty -corner fast $::env(LIB_FAST)
foreach lib $::env(MACRO_LIBS_FAST) {
    read_liberty -corner fast $lib
}

set out_dir $::env(HANDOVER_DIR)
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------
read_db $flow_dir/final/$top.odb

set ::clock_tree_built 1
read_sdc constraints/func_w.sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# Each corner reads its own extraction from the stage after routing.
foreach corner {slow fast} {
    read_spef -corner $corner $::env(EXTRACTED_DIR)/$corner.spef
}

# ----------------------------------------------------------------------------
# Gated leaf
# ----------------------------------------------------------------------------
# At each corner the register clock pin behind a gate of the core with the
# shortest high phase of clk_core in mode W is measured in the bench. A
# layout with such gates must have one, and the file of a corner stays
# empty on a layout without them.
set gates [core_gates]
set gated_pins {}
foreach pin [all_registers -clock clk_core -clock_pins] {
    if {[gated $pin]} {
        lappend gated_pins $pin
    }
}
if {[llength $gates] > 0 && [llength $gated_pins] == 0} {
    error "handover: [llength $gates] clock gates in the core and no register clock pin behind them"
}
foreach corner {slow fast} {
    set leaf ""
    set shortest 1e9
    foreach pin $gated_pins {
        lassign [high_phase $pin clk_core $corner] rise fall
        if {$fall - $rise < $shortest} {
            set shortest [expr {$fall - $rise}]
            set leaf $pin
        }
    }
    set stream [open $out_dir/gated_leaf_$corner.txt w]
    if {$leaf ne ""} {
        puts $stream [netlist_instance $leaf]
        puts [format "handover: %s gated leaf %s, high %.4f ns by timing, shortest of %d gated clock pins behind %d gates" \
            $corner [netlist_instance $leaf] $shortest [llength $gated_pins] [llength $gates]]
    }
    close $stream
}
if {[llength $gates] == 0} {
    puts "handover: no clock gate in the core, no gated leaf"
}

# ----------------------------------------------------------------------------
# Delays by corner
# ----------------------------------------------------------------------------
# Both gates switch in the bench, so the case analysis that holds them in
# the mode is lifted. The drive and load of the ports stay.
unset_case_analysis [get_pins u_clock_mux/u_gate_w/u_cell/GATE]
unset_case_analysis [get_pins u_clock_mux/u_gate_n/u_cell/GATE]

# The flops' reset arcs come out as 0, because the timer leaves them out.
# The bench asserts no reset during a handover.
foreach corner {slow fast} {
    write_sdf -corner $corner -divider / -digits 4 $out_dir/${top}_$corner.sdf
    puts "handover: wrote $out_dir/${top}_$corner.sdf"
}
