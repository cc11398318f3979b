# ============================================================================
# bist_hold.tcl - hold of the macros' BIST pins, met at their registers
# ============================================================================
# Sourced by clock.tcl and route.tcl where BIST_HOLD_PINS names macro pins.
# One register drives each pattern bit or address bit on 16 to 64 pins
# through a buffer tree, so the hold that the macro needs is met by delay
# cells between the register and its tree. Hold repair would otherwise put
# a delay cell on every pin.

# Cells that pass a value on unchanged or inverted
proc bist_hold_is_repeater {inst} {
    regexp {^sg13g2_(buf_|inv_|dlygate)} [[$inst getMaster] getName]
}

proc bist_hold_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc bist_hold_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Register behind a pin through repeaters, or "" where logic comes between
proc bist_hold_register {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [bist_hold_driver $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] isSequential]} {
            return $inst
        }
        if {![bist_hold_is_repeater $inst]} {
            return ""
        }
        set net [bist_hold_input $inst]
    }
    return ""
}

proc bist_hold_sta_pin {iterm} {
    get_pins [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Macro pins of BIST_HOLD_PINS by the register that drives them
proc bist_hold_groups {} {
    set groups [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL"} continue
            set pin [[$iterm getMTerm] getName]
            set listed 0
            foreach pattern $::env(BIST_HOLD_PINS) {
                incr listed [string match $pattern $pin]
            }
            if {!$listed} continue
            set register [bist_hold_register $iterm]
            if {$register ne ""} {
                dict lappend groups $register $iterm
            }
        }
    }
    return $groups
}

# Loads that lead to none but the given pins, by net. Where a buffer of the
# tree also feeds other logic, the search goes on below it.
proc bist_hold_heads {net pins} {
    set heads [dict create]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {$iterm in $pins || [bist_hold_only_pins $inst $pins]} {
            dict lappend heads [$net getName] $iterm
        } elseif {![[$inst getMaster] isBlock] && [bist_hold_is_repeater $inst]} {
            foreach output [$inst getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                dict for {name loads} [bist_hold_heads [$output getNet] $pins] {
                    dict lappend heads $name {*}$loads
                }
            }
        }
    }
    return $heads
}

# Other loads that hang on the buffers of a register's tree (the compare's
# copy of the pattern, a scan input) move to the register's output, so that
# the tree below it leads to the macro alone and one delay cell serves it.
# Only loads behind buffers move, which keep the value as it is.
proc bist_hold_separate {output pins} {
    set moved 0
    set pending {}
    foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf_|dlygate)} [[[$iterm getInst] getMaster] getName]]} {
            lappend pending [$iterm getInst]
        }
    }
    while {[llength $pending] > 0} {
        set inst [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach tree_output [$inst getITerms] {
            if {![$tree_output isOutputSignal] || [$tree_output getNet] eq "NULL"} continue
            foreach load [[$tree_output getNet] getITerms] {
                if {![$load isInputSignal] || $load in $pins} continue
                set master [[$load getInst] getMaster]
                if {![$master isBlock] && [regexp {^sg13g2_(buf_|dlygate)} [$master getName]]} {
                    lappend pending [$load getInst]
                } elseif {![$master isBlock] && [bist_hold_is_repeater [$load getInst]]} {
                    continue
                } else {
                    $load disconnect
                    $load connect [$output getNet]
                    incr moved
                }
            }
        }
    }
    return $moved
}

proc bist_hold_only_pins {inst pins} {
    if {[[$inst getMaster] isBlock] || ![bist_hold_is_repeater $inst]} {
        return 0
    }
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        foreach load [[$output getNet] getITerms] {
            if {![$load isInputSignal]} continue
            if {$load ni $pins && ![bist_hold_only_pins [$load getInst] $pins]} {
                return 0
            }
        }
    }
    return 1
}

proc bist_hold_worst {pins} {
    set worst 1e9
    foreach iterm $pins {
        set slack [get_property [bist_hold_sta_pin $iterm] slack_min]
        if {[string is double -strict $slack] && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# ----------------------------------------------------------------------------
# Delay at the registers
# ----------------------------------------------------------------------------
# Each round puts one delay cell after every register whose worst pin is
# short of the margin, between the register (or the last cell put there)
# and the loads that lead to its pins alone, and times again on the wires of the
# stage (placement or global_routing). The longer cell goes where the
# shortfall exceeds BIST_HOLD_SPLIT.
proc bist_hold_repair {stage margin wires} {
    set block  [ord::get_db_block]
    set groups [bist_hold_groups]
    set heads  [dict create]
    set added  0
    set pins   0
    set moved  0
    dict for {register group} $groups {
        incr pins [llength $group]
        set output NULL
        foreach iterm [$register getITerms] {
            if {[[$iterm getMTerm] getName] eq "Q"} {
                set output $iterm
            }
        }
        incr moved [bist_hold_separate $output $group]
        dict set heads $register [dict values [bist_hold_heads [$output getNet] $group]]
    }
    estimate_parasitics -$wires
    set worst_before [bist_hold_worst [concat {*}[dict values $groups]]]

    # The slacks of a round are all read before its first insertion, so
    # that the timer updates once a round.
    for {set round 1} {$round <= $::env(BIST_HOLD_ROUNDS)} {incr round} {
        set worsts [dict create]
        dict for {register group} $groups {
            dict set worsts $register [bist_hold_worst $group]
        }
        set short 0
        dict for {register group} $groups {
            set worst [dict get $worsts $register]
            if {$worst >= $margin} continue
            set cell [expr {$margin - $worst > $::env(BIST_HOLD_SPLIT) ? [lindex $::env(BIST_HOLD_CELLS) 1] : [lindex $::env(BIST_HOLD_CELLS) 0]}]
            set new_heads {}
            foreach loads [dict get $heads $register] {
                lassign [[[bist_hold_driver [[lindex $loads 0] getNet]] getInst] getLocation] x y
                set dbu [$block getDbUnitsPerMicron]
                set inst [insert_buffer -load_pins [lmap iterm $loads {bist_hold_sta_pin $iterm}] -buffer_cell $cell \
                    -buffer_name bist_hold -net_name bist_hold_net \
                    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]]
                foreach iterm [[$block findInst [get_full_name $inst]] getITerms] {
                    if {[$iterm isInputSignal]} {
                        lappend new_heads [list $iterm]
                    }
                }
                incr added
            }
            dict set heads $register $new_heads
            incr short
        }
        if {$short == 0} break
        estimate_parasitics -$wires
    }

    set worst_after [bist_hold_worst [concat {*}[dict values $groups]]]
    puts [format "%s: bist hold, %d registers on %d pins, %d other loads moved to the registers, %d delay cells at the registers, worst pin hold %.3f to %.3f ns" \
        $stage [dict size $groups] $pins $moved $added $worst_before $worst_after]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
# Delay cells between each register and its tree, and hold cells that the
# repairs put into the tree, which should be none.
proc bist_hold_report {stage} {
    set groups [bist_hold_groups]
    set at_register 0
    set in_tree 0
    set most 0
    dict for {register group} $groups {
        set cells {}
        foreach iterm $group {
            set net [$iterm getNet]
            while {$net ne "NULL"} {
                set driver [bist_hold_driver $net]
                set inst [$driver getInst]
                if {$inst eq $register} break
                if {[string match sg13g2_dlygate* [[$inst getMaster] getName]] || [string match hold* [$inst getName]]} {
                    dict set cells [$inst getName] [string match bist_hold* [$inst getName]]
                }
                set net [bist_hold_input $inst]
            }
        }
        set ours 0
        dict for {name own} $cells {
            if {$own} {
                incr ours
            } else {
                incr in_tree
            }
        }
        incr at_register $ours
        set most [expr {max($most, $ours)}]
    }
    puts [format "%s: bist hold, %d registers, %d delay cells at the registers (at most %d on one), %d hold cells in their trees" \
        $stage [dict size $groups] $at_register $most $in_tree]
}
