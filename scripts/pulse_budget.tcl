# ============================================================================
# pulse_budget.tcl - high-phase width along one clock path
# ============================================================================
source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] clock_phases.tcl]

set corner  $::env(PULSE_CORNER)
set out_dir $::env(PULSE_DIR)
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Design, one corner a session
# ----------------------------------------------------------------------------
if {$corner eq "fast"} {
    foreach lib [concat $::env(LIB_FAST) $::env(MACRO_LIBS_FAST)] {
        read_liberty $lib
    }
    set views [concat $::env(LIB_FAST) $::env(MACRO_LIBS_FAST)]
} elseif {$corner eq "slow"} {
    set views [concat $::env(LIB_SLOW) $::env(MACRO_LIBS_SLOW)]
} else {
    error "pulse budget: no corner $corner"
}
read_db $flow_dir/final/$top.odb
set_mode func_w
define_scene func_w_$corner -mode func_w -liberty $views

set ::clock_tree_built 1
read_sdc constraints/func_w.sdc
set_propagated_clock [all_clocks]

# The corner's extraction from the stage after routing, as the handover
# bench reads it
read_spef $::env(EXTRACTED_DIR)/$corner.spef

set half_period [expr {[get_property [get_clocks clk_core] period] / 2.0}]

# ----------------------------------------------------------------------------
# Leaf
# ----------------------------------------------------------------------------
# Without PULSE_LEAF, the register clock pin behind a clock gate with the
# shortest high phase.
if {[info exists ::env(PULSE_LEAF)] && $::env(PULSE_LEAF) ne ""} {
    set leaf [get_pins $::env(PULSE_LEAF)]
} else {
    set leaf ""
    set shortest 1e9
    foreach pin [all_registers -clock clk_core -clock_pins] {
        lassign [high_phase $pin] rise fall
        set width [expr {$fall - $rise}]
        if {$width < $shortest && [gated $pin]} {
            set shortest $width
            set leaf $pin
        }
    }
    if {$leaf eq ""} {
        error "pulse budget: no gated register clock pin"
    }
}

# ----------------------------------------------------------------------------
# Path back to the source port
# ----------------------------------------------------------------------------
# At each cell the input that carries the clock is followed: the clock pin
# of a gate, and of the clock mux the input that the mode selects. clk_core
# is generated at the mux output, so the path above it carries its source
# clock (clk_w in mode W).
set source_clock clk_w

proc clock_input {inst} {
    foreach clock [list clk_core $::source_clock] {
        foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
            if {[sta::pin_sim_logic_value $pin] in {0 1}} continue
            with_output_to_variable text {report_arrival -digits 4 $pin}
            if {[regexp "\\($clock \\^\\)" $text]} {
                return [list $pin $clock]
            }
        }
    }
    error "pulse budget: no input of [get_full_name $inst] carries a clock"
}

set path [list [list $leaf clk_core]]
set pin $leaf
set clock clk_core
while 1 {
    set net [get_nets -of_objects $pin]
    set port [get_ports -quiet [get_full_name $net]]
    if {$port ne ""} {
        set path [linsert $path 0 [list $port $clock]]
        break
    }
    set driver [get_pins -of_objects $net -filter "direction == output"]
    set path [linsert $path 0 [list $driver $clock]]
    lassign [clock_input [get_cells -of_objects $driver]] pin clock
    set path [linsert $path 0 [list $pin $clock]]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
# Parts: the clock mux up to its output, the trunk up to the core's clock
# gate, the gate, the buffer beside it and the leaf levels below. Each pin
# goes to the part of the cell that it belongs to, an input pin with the
# wire before it.
set report [open $out_dir/pulse_budget_$corner.tsv w]
puts $report "pin\tcell\tpart\trise_ns\tfall_ns\thigh_ns\tchange_ns"
set previous $half_period
set part source
set parts [dict create]
set order {}
foreach step $path {
    lassign $step pin clock
    lassign [high_phase $pin $clock] rise fall
    set width [expr {$fall - $rise}]
    set name [get_full_name $pin]
    if {[get_ports -quiet $name] ne ""} {
        set cell port
    } else {
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match u_clock_mux/* $name]} {
            set part mux
        } elseif {$cell eq "sg13g2_lgcp_1"} {
            set part gate
        } elseif {$part eq "gate"} {
            set part "gate buffer"
        } elseif {$part eq "gate buffer" && [string match */A $name]} {
            set part "leaf levels"
        } elseif {$part eq "mux" && [string match */A $name]} {
            set part trunk
        }
    }
    if {![dict exists $parts $part]} {
        lappend order $part
        dict set parts $part 0.0
    }
    dict set parts $part [expr {[dict get $parts $part] + $width - $previous}]
    puts $report [format "%s\t%s\t%s\t%.4f\t%.4f\t%.4f\t%+.4f" $name $cell $part $rise $fall $width \
        [expr {$width - $previous}]]
    set previous $width
}
close $report
foreach part $order {
    puts [format "pulse budget: %s %-12s %+.4f ns" $corner $part [dict get $parts $part]]
}
puts [format "pulse budget: %s leaf %s high %.4f ns over %d pins" $corner [get_full_name $leaf] \
    $previous [llength $path]]
