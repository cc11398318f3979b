# ============================================================================
# clock_check.tcl - clock insertion and skew of the final layout
# ============================================================================
source [file join [file dirname [info script]] .. flow setup.tcl]

set check_dir $::env(CLOCK_CHECK_DIR)
file mkdir $check_dir

read_db $flow_dir/final/$top.odb
set_wire_values

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Faulty copy
# ----------------------------------------------------------------------------
# CLOCK_CHECK_MOVE names a sink and a distance in um along x. The sink is
# moved, placed legally again, its leaf buffer weakened and its nets routed
# again before extraction, which shows that the figures fail on a stretched
# tree.
if {[info exists ::env(CLOCK_CHECK_MOVE)] && $::env(CLOCK_CHECK_MOVE) ne ""} {
    lassign $::env(CLOCK_CHECK_MOVE) sink_name distance
    set sink [$block findInst $sink_name]
    if {$sink eq "NULL"} {
        error "clock_check: no instance $sink_name to move"
    }

    remove_fillers
    lassign [$sink getLocation] x y
    $sink setLocation [expr {$x + round($distance * [$block getDbUnitsPerMicron])}] $y
    detailed_placement

    # The leaf buffer that drives the moved sink is also made the weakest of
    # the kit, so that the stretched branch is slow at both corners.
    set clock_net [[$sink findITerm CLK] getNet]
    foreach iterm [$clock_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set leaf [$iterm getInst]
            $leaf swapMaster [[ord::get_db] findMaster $::env(CLOCK_CHECK_WEAK_CELL)]
            puts "clock_check: faulty copy, leaf [plain_name $leaf] made $::env(CLOCK_CHECK_WEAK_CELL)"
        }
    }

    foreach iterm [$sink getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route
    detailed_route \
        -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
        -top_routing_layer $::env(MAX_ROUTING_LAYER)
    puts "clock_check: faulty copy, $sink_name moved by $distance um"
}

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------
set insertion_limit $::env(CLOCK_MAX_INSERTION)
set skew_limits     [dict create {*}$::env(CLOCK_MAX_SKEW)]
set macro_count     10

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
# One corner a session, since a generated clock's latency mixes the corners
# of one session. The specification limits insertion and skew in modes W and
# N, and shift is held to the same limits.
set modes  {func_w func_n shift}
set corner $::env(CLOCK_CHECK_CORNER)
switch $corner {
    slow {
        set views [concat $::env(LIB_SLOW) $::env(MACRO_LIBS_SLOW)]
    }
    fast {
        set views [concat $::env(LIB_FAST) $::env(MACRO_LIBS_FAST)]
        foreach lib $views {
            read_liberty $lib
        }
    }
    default {
        error "clock_check: no corner $corner"
    }
}

set ::clock_tree_built 1
foreach mode $modes {
    set_mode $mode
    define_scene ${mode}_$corner -mode $mode -liberty $views
    read_sdc constraints/$mode.sdc
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The layout reads the corner's extraction from the stage after routing.
# The faulty copy was routed again above, so it is extracted here instead,
# and its capacitance is scaled for the corner as that stage scales it.
if {[info exists sink_name]} {
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $check_dir/${top}_nominal.spef
    set stream [open $check_dir/${top}_nominal.spef]
    set text [read $stream]
    close $stream
    set scale [dict get {slow 1.12 fast 0.88} $corner]
    if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" text]} {
        error "clock_check: the faulty copy's extraction gives capacitance in another unit than 1 PF"
    }
    set spef $check_dir/${top}_$corner.spef
    set stream [open $spef w]
    puts -nonewline $stream $text
    close $stream
} else {
    set spef $::env(EXTRACTED_DIR)/$corner.spef
}
read_spef $spef

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------
# Register clock pins come from the timer, and the macro clock pins from the
# database, so that a macro that the timer does not see as a register still
# counts. A level whose macros take the clock on more pins names them in
# MACRO_CLOCK_PINS.
set macro_clock_pins [expr {[info exists ::env(MACRO_CLOCK_PINS)] ? $::env(MACRO_CLOCK_PINS) : {A_CLK B_CLK}}]
set macro_pins {}
set macros_found 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr macros_found
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in $macro_clock_pins} {
            lappend macro_pins "[plain_name $inst]/[[$iterm getMTerm] getName]"
        }
    }
}

set sink_names [dict create]
foreach name $macro_pins {
    dict set sink_names $name macro
}
foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    if {![dict exists $sink_names $name]} {
        dict set sink_names $name register
    }
}

# The registers of the clock mux run on the source clocks and belong to
# neither tree.
proc in_clock_mux {name} {
    foreach pattern $::env(CLOCK_MUX_CELLS) {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Late arrival of the rising clock edge at a sink, by clock. The arrivals
# carry the late derate of the constraints.
proc sink_arrivals {name scene} {
    with_output_to_variable text {report_arrival -scene $scene -digits 4 [get_pins $name]}
    set arrivals [dict create]
    foreach {- clock rise fall} [regexp -all -inline {\((\S+) \^\) r \S+:(\S+) f \S+:(\S+)} $text] {
        foreach late [list $rise $fall] {
            if {$late ne "---"} {
                dict set arrivals $clock $late
            }
        }
    }
    return $arrivals
}

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------
# The sinks behind each gate of the core are found by walking from its output
# through buffers, inverters and further gates. The gates of the clock mux
# belong to the mux, and the spare gates are left out.
set gate_masters sg13g2_lgcp_*

# Instance names as the timer writes them, without the database's escapes
proc unescaped {inst} {
    regsub -all {\\(.)} [$inst getName] {\1}
}

proc gate_sinks {gate} {
    global sink_names gate_masters
    set sinks {}
    set seen [dict create]
    set pending [list [[$gate findITerm GCLK] getNet]]
    while {[llength $pending] > 0} {
        set pending [lassign $pending net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set name "[unescaped $inst]/[[$iterm getMTerm] getName]"
            if {[dict exists $sink_names $name]} {
                lappend sinks $name
                continue
            }
            set inputs 0
            set outputs {}
            foreach pin [$inst getITerms] {
                if {[$pin isInputSignal]} {
                    incr inputs
                } elseif {[$pin isOutputSignal]} {
                    lappend outputs [$pin getNet]
                }
            }
            if {[string match $gate_masters [[$inst getMaster] getName]]} {
                lappend pending [[$inst findITerm GCLK] getNet]
            } elseif {$inputs == 1} {
                lappend pending {*}$outputs
            }
        }
    }
    return $sinks
}

set gates [dict create]
set gated_sinks [dict create]
foreach inst [$block getInsts] {
    if {![string match $gate_masters [[$inst getMaster] getName]]} continue
    set name [unescaped $inst]
    if {[in_clock_mux $name]} continue
    # A spare gate has its GATE tied low and no sink until a change uses it
    if {[string match spare_* $name]} continue
    dict set gates $name [gate_sinks $inst]
    foreach sink [dict get $gates $name] {
        dict set gated_sinks $sink $name
    }
}

if {[info exists sink_name] && [dict size $gates] > 0} {
    set behind ""
    dict for {sink gate} $gated_sinks {
        if {[string first "$sink_name/" $sink] == 0} {
            set behind $gate
        }
    }
    if {$behind ne ""} {
        puts "clock_check: faulty copy, $sink_name is behind gate $behind"
    } else {
        puts "clock_check: faulty copy, $sink_name is on the free clock"
    }
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
set failures 0

proc verdict {ok text} {
    global failures
    puts [format "%-4s %s" [expr {$ok ? "PASS" : "FAIL"}] $text]
    if {!$ok} {
        incr failures
    }
}

proc spread {values} {
    list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

verdict [expr {$macros_found == $macro_count && [llength $macro_pins] > 0}] \
    [format "%-7s %-4s %-9s %-10s %d macros with %d clock pins, %d macros expected" \
        layout $corner macros count $macros_found [llength $macro_pins] $macro_count]

foreach mode $modes {
    set scene ${mode}_$corner
    set_scene $scene
    set core_arrivals  {}
    set macro_arrivals {}
    set ring_arrivals  {}
    set gated_arrivals {}
    set core_by_sink [dict create]
    set missing {}
    dict for {name kind} $sink_names {
        set arrivals [sink_arrivals $name $scene]
        if {[dict exists $arrivals clk_core]} {
            lappend core_arrivals [dict get $arrivals clk_core]
            dict set core_by_sink $name [dict get $arrivals clk_core]
            if {[dict exists $gated_sinks $name]} {
                lappend gated_arrivals [dict get $arrivals clk_core]
            }
            if {$kind eq "macro"} {
                lappend macro_arrivals [dict get $arrivals clk_core]
            }
        } elseif {[dict exists $arrivals clk_ring]} {
            lappend ring_arrivals [dict get $arrivals clk_ring]
        } elseif {$kind eq "macro" || ![in_clock_mux $name]} {
            lappend missing $name
        }
    }

    # A sink without an arrival leaves every figure of its mode undecided.
    if {[llength $missing] > 0} {
        verdict 0 [format "%-7s %-4s %-9s %-10s %d sinks without a clock arrival, first %s" \
            $mode $corner any sinks [llength $missing] [lindex $missing 0]]
    }
    set complete [expr {[llength $missing] == 0 && [llength $macro_arrivals] == [llength $macro_pins]}]
    set partial [expr {$complete ? "" : ", sinks missing"}]

    if {[llength $core_arrivals] > 0} {
        lassign [spread $core_arrivals] first last
        set macro_span none
        if {[llength $macro_arrivals] > 0} {
            set macro_span [format "%.3f to %.3f ns" {*}[spread $macro_arrivals]]
        }
        set core_skew [expr {$last - $first}]
        set core_skew_limit [dict get $skew_limits clk_core]

        # A layout without gates keeps the lines of the releases before them.
        set gated_count ""
        set gated_span ""
        if {[dict size $gates] > 0} {
            set gated_count [format "%d gated, " [llength $gated_arrivals]]
            set gated_span ", gated none"
            if {[llength $gated_arrivals] > 0} {
                set gated_span [format ", gated %.3f to %.3f ns" {*}[spread $gated_arrivals]]
            }
        }
        verdict [expr {$complete && $last <= $insertion_limit}] \
            [format "%-7s %-4s %-9s %-10s %6.3f ns, limit %5.3f ns (%d sinks, %s%d macro pins %s%s)" \
                $mode $corner clk_core insertion $last $insertion_limit \
                [llength $core_arrivals] $gated_count [llength $macro_arrivals] $macro_span $partial]
        verdict [expr {$complete && $core_skew <= $core_skew_limit}] \
            [format "%-7s %-4s %-9s %-10s %6.3f ns, limit %5.3f ns (arrivals %.3f to %.3f ns%s%s)" \
                $mode $corner clk_core skew $core_skew $core_skew_limit $first $last $gated_span $partial]
    } else {
        verdict 0 [format "%-7s %-4s %-9s %-10s no sink has an arrival" $mode $corner clk_core insertion]
        verdict 0 [format "%-7s %-4s %-9s %-10s no sink has an arrival" $mode $corner clk_core skew]
    }

    # Each gate is held to the insertion limit at its own sinks, and its own
    # arrival at CLK shows how much of the insertion lies behind it.
    dict for {gate sinks} $gates {
        set arrivals {}
        foreach sink $sinks {
            if {[dict exists $core_by_sink $sink]} {
                lappend arrivals [dict get $core_by_sink $sink]
            }
        }
        set gate_clock [sink_arrivals $gate/CLK $scene]
        set clock_shown none
        if {[dict exists $gate_clock clk_core]} {
            set clock_shown [format "%.3f ns" [dict get $gate_clock clk_core]]
        }
        if {[llength $arrivals] > 0} {
            lassign [spread $arrivals] first last
            verdict [expr {$complete && [llength $arrivals] == [llength $sinks] && $clock_shown ne "none"
                           && $last <= $insertion_limit}] \
                [format "%-7s %-4s %-9s %-10s %s, %d sinks %.3f to %.3f ns, CLK at %s%s" \
                    $mode $corner clk_core gate $gate [llength $sinks] $first $last $clock_shown $partial]
        } else {
            verdict 0 [format "%-7s %-4s %-9s %-10s %s, %d sinks and none with an arrival, CLK at %s" \
                $mode $corner clk_core gate $gate [llength $sinks] $clock_shown]
        }
    }

    if {[llength $ring_arrivals] > 0} {
        lassign [spread $ring_arrivals] first last
        set ring_skew [expr {$last - $first}]
        set ring_skew_limit [dict get $skew_limits clk_ring]
        verdict [expr {$complete && $ring_skew <= $ring_skew_limit}] \
            [format "%-7s %-4s %-9s %-10s %6.3f ns, limit %5.3f ns (%d sinks, arrivals %.3f to %.3f ns%s)" \
                $mode $corner clk_ring skew $ring_skew $ring_skew_limit [llength $ring_arrivals] $first $last $partial]
    } else {
        verdict 0 [format "%-7s %-4s %-9s %-10s no sink has an arrival" $mode $corner clk_ring skew]
    }
}

if {$failures > 0} {
    puts "clock_check: $failures of the figures failed or are missing at the $corner corner"
    exit 1
}
puts "clock_check: every figure is within its limit at the $corner corner"
