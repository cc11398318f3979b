# ============================================================================
# check_floorplan.tcl - placed layout against the floorplan targets
# ============================================================================
# Runs in openroad on the DEF of the placement stage. Each check prints one
# PASS or FAIL line; the script exits 1 if any check fails. A file named in
# FLOORPLAN_FAULTS is sourced after loading, to show that the checks fail.

set flow_dir $::env(FLOW_DIR)
set failures 0

proc verdict {name ok text} {
    global failures
    puts [format "%-4s %-14s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $text]
    if {!$ok} {
        incr failures
    }
}

proc plain_name {object} {
    string map {\\/ /} [$object getName]
}

proc um {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $flow_dir/placed.def

if {[info exists ::env(FLOORPLAN_FAULTS)]} {
    source $::env(FLOORPLAN_FAULTS)
}

set db    [ord::get_db]
set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set halo  $::env(MACRO_HALO)

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------
set die_w  [um [$die dx]]
set die_h  [um [$die dy]]
set aspect [expr {$die_w / $die_h}]
verdict outline [expr {abs($aspect - 4.0) <= 0.08}] \
    [format "die %.2f x %.2f um, aspect %.3f against 4" $die_w $die_h $aspect]

# Utilization at the start of placement: standard cells of the floorplan
# (scan flops swapped in) over the core area left beside the macros.
set start_area 0.0
set floorplan_def [open $flow_dir/floorplan.def]
set in_components 0
while {[gets $floorplan_def line] >= 0} {
    if {[string match "COMPONENTS *" $line]} {
        set in_components 1
    } elseif {[string match "END COMPONENTS*" $line]} {
        break
    } elseif {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
        set master [$db findMaster $master_name]
        if {$master ne "NULL" && ![$master isBlock]} {
            set start_area [expr {$start_area + [um [$master getWidth]] * [um [$master getHeight]]}]
        }
    }
}
close $floorplan_def

set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
        set box [$inst getBBox]
        set macro_area [expr {$macro_area + [um [$box getDX]] * [um [$box getDY]]}]
    }
}
set core_area   [expr {[um [$core dx]] * [um [$core dy]]}]
# Utilization counts cells and macros over the core, as the sign-off's
# placement figure does.
set utilization [expr {100.0 * ($start_area + $macro_area) / $core_area}]
set target      $::env(TARGET_UTILIZATION)
verdict utilization [expr {abs($utilization - $target) <= $::env(UTILIZATION_MARGIN)}] \
    [format "%.1f%% at the start of placement against %s%% +/- %s (cells %.0f um2, core %.0f um2, macros %.0f um2)" \
        $utilization $target $::env(UTILIZATION_MARGIN) $start_area $core_area $macro_area]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
proc macros_of {spec} {
    global block
    lassign $spec master pattern
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [plain_name $inst]]} {
            lappend found [list [plain_name $inst] $inst]
        }
    }
    lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}
}
set work_banks    [macros_of $::env(WORK_BANKS)]
set history_banks [macros_of $::env(HISTORY_BANKS)]
set coef_banks    [macros_of $::env(COEF_BANKS)]
verdict macro_count [expr {[llength $macros] == 10 && [llength $work_banks] == 4 &&
                          [llength $history_banks] == 2 && [llength $coef_banks] == 4}] \
    "[llength $macros] macros: [llength $work_banks] working, [llength $history_banks] history, [llength $coef_banks] coefficient"

proc box_of {inst} {
    set box [$inst getBBox]
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}
set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
lassign $core_box core_llx core_lly core_urx core_ury

# North edge: R0, against the top of the core, west to east with the pin gap
# between WB1 and WB2
set north_ok 1
set previous_x -1
foreach inst $work_banks {
    lassign [box_of $inst] llx lly urx ury
    if {[$inst getOrient] ne "R0" || $core_ury - $ury > 3.78 || $llx <= $previous_x} {
        set north_ok 0
    }
    set previous_x $llx
}
set north_gap [expr {[lindex [box_of [lindex $work_banks 2]] 0] - [lindex [box_of [lindex $work_banks 1]] 2]}]
verdict north_row [expr {$north_ok && $north_gap >= 100.0}] \
    [format "WB0 to WB3 R0 along the north edge, pin gap %.1f um" $north_gap]

# South edge: outer tier CB0 HB0 gap HB1 CB2, inner tier CB1 over CB0 and
# CB3 over CB2, all MX, with a channel under each inner macro
set south_ok 1
lassign $coef_banks cb0 cb1 cb2 cb3
lassign $history_banks hb0 hb1
set previous_x -1
foreach inst [list $cb0 $hb0 $hb1 $cb2] {
    lassign [box_of $inst] llx lly urx ury
    if {[$inst getOrient] ne "MX" || $lly - $core_lly > 3.78 || $llx <= $previous_x} {
        set south_ok 0
    }
    set previous_x $llx
}
set channels {}
foreach {outer inner} [list $cb0 $cb1 $cb2 $cb3] {
    lassign [box_of $outer] o_llx o_lly o_urx o_ury
    lassign [box_of $inner] i_llx i_lly i_urx i_ury
    set channel [expr {$i_lly - $o_ury}]
    lappend channels [format %.1f $channel]
    if {[$inner getOrient] ne "MX" || abs($i_llx - $o_llx) > 0.5 || $channel < $::env(CHANNEL_HEIGHT)} {
        set south_ok 0
    }
}
set south_gap [expr {[lindex [box_of $hb1] 0] - [lindex [box_of $hb0] 2]}]
verdict south_rows [expr {$south_ok && $south_gap >= 100.0}] \
    [format "CB0 HB0 HB1 CB2 MX along the south edge, pin gap %.1f um, channels %s um" $south_gap [join $channels " and "]]

# Each macro inside the core, on the manufacturing grid, fixed in place and
# apart from the others
set legal_ok 1
set grid [expr {round(0.005 * [$block getDbUnitsPerMicron])}]
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] ||
        [$box xMin] % $grid || [$box yMin] % $grid ||
        [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        set legal_ok 0
    }
    foreach other $macros {
        set obox [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
            [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
            set legal_ok 0
        }
    }
}
verdict macro_legal $legal_ok "macros inside the core, on grid, fixed, apart"

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
# A placement blockage covers each macro and its halo, and no cell stands in
# one.
set margin [expr {round($halo * [$block getDbUnitsPerMicron])}]
set covered 0
set keepouts {}
foreach inst $macros {
    set box [$inst getBBox]
    set want [list [expr {max([$core xMin], [$box xMin] - $margin)}] [expr {max([$core yMin], [$box yMin] - $margin)}] \
                   [expr {min([$core xMax], [$box xMax] + $margin)}] [expr {min([$core yMax], [$box yMax] + $margin)}]]
    lappend keepouts $want
    foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        if {[$area xMin] <= [lindex $want 0] && [$area yMin] <= [lindex $want 1] &&
            [$area xMax] >= [lindex $want 2] && [$area yMax] >= [lindex $want 3]} {
            incr covered
            break
        }
    }
}
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach keepout $keepouts {
        lassign $keepout x1 y1 x2 y2
        if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
            incr intruders
            break
        }
    }
}
verdict keepouts [expr {$covered == [llength $macros] && $intruders == 0}] \
    "$covered of [llength $macros] macros with a $halo um keep-out, $intruders cells inside them"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set pin_edges {
    north {rx_valid rx_i* rx_q* clk_w clk_n scan_clk rst_n}
    south {ref_valid ref_i* ref_q* can_valid can_i* can_q* gain_alarm}
    west  {ring_in_data* ring_in_frame clk_ring ring_rst_n scan_mode scan_en scan_in*}
    east  {ring_out_data* ring_out_frame scan_out*}
}
set wb_gap [list [lindex [box_of [lindex $work_banks 1]] 2] [lindex [box_of [lindex $work_banks 2]] 0]]
set hb_gap [list [lindex [box_of $hb0] 2] [lindex [box_of $hb1] 0]]
set allowed_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
set misplaced {}
set count 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set expected ""
    dict for {edge patterns} $pin_edges {
        foreach pattern $patterns {
            if {[string match $pattern [string map {[ ( ] )} $name]] || [string match $pattern $name]} {
                set expected $edge
            }
        }
    }
    incr count
    set bpin [lindex [$bterm getBPins] 0]
    if {$bpin eq ""} {
        lappend misplaced "$name unplaced"
        continue
    }
    set box [lindex [$bpin getBoxes] 0]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set layer [[$box getTechLayer] getName]
    if {$y >= $die_h - 1.0} {
        set edge north
    } elseif {$y <= 1.0} {
        set edge south
    } elseif {$x <= 1.0} {
        set edge west
    } else {
        set edge east
    }
    set centred 1
    if {$edge eq "north" && ($x < [lindex $wb_gap 0] || $x > [lindex $wb_gap 1])} {
        set centred 0
    }
    if {$edge eq "south" && ($x < [lindex $hb_gap 0] || $x > [lindex $hb_gap 1])} {
        set centred 0
    }
    if {$edge ne $expected || !$centred || $layer ni $allowed_layers} {
        lappend misplaced "$name on $edge ($layer)"
    }
}
verdict pins [expr {[llength $misplaced] == 0}] \
    "$count pins by interface and edge[expr {[llength $misplaced] ? ", misplaced: [join [lrange $misplaced 0 7] {, }]" : ""}]"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Each chain runs from scan_in[i] through scan flops and lockup latches to
# scan_out[i]. Buffers and inverters may stand between two links, and in a
# routed layout the delay cells of hold repair too.
proc is_scan_flop {inst} {
    expr {[$inst findITerm SCD] ne "NULL"}
}
proc is_lockup {inst} {
    string match sg13g2_dl*rq_1 [[$inst getMaster] getName]
}
# The net at the root of a register's clock, behind buffers, inverters and
# clock gates, so that the flops behind a gate share their clock's root
proc clock_root {inst} {
    set net NULL
    foreach pin {CLK GATE_N GATE} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL"} {
            set net [$iterm getNet]
            break
        }
    }
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver ne "" && [[$driver getMaster] getName] eq "sg13g2_lgcp_1"} {
            set net [[$driver findITerm CLK] getNet]
            continue
        }
        if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
            return $net
        }
        set net [[$driver findITerm A] getNet]
    }
    return $net
}

# The chain elements and ports that a net reaches through buffers
proc next_links {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL"} continue
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend found $bterm
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin  [[$iterm getMTerm] getName]
            set master [[$inst getMaster] getName]
            if {$pin eq "SCD" || ([is_lockup $inst] && $pin eq "D")} {
                lappend found $inst
            } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]
                      || [string match sg13g2_dlygate* $master]
                      || ([string match scan_out_gate_* [$inst getName]] && $pin eq "A")} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    return $found
}

set chains $::env(SCAN_CHAINS)
set lengths {}
set chain_faults {}
set in_chain [dict create]
for {set chain 0} {$chain < $chains} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
    set flops 0
    set previous_clock ""
    set previous_lockup 0
    set ended 0
    while {!$ended} {
        set links [next_links $net]
        if {[llength $links] != 1} {
            lappend chain_faults "chain $chain breaks after $flops flops ([llength $links] links)"
            break
        }
        set link [lindex $links 0]
        if {[string match *dbBTerm* $link]} {
            if {[$link getName] ne "scan_out\[$chain\]"} {
                lappend chain_faults "chain $chain ends on [$link getName]"
            }
            set ended 1
            break
        }
        if {[dict exists $in_chain $link]} {
            lappend chain_faults "chain $chain runs into [plain_name $link] twice"
            break
        }
        dict set in_chain $link $chain
        if {[is_lockup $link]} {
            set previous_lockup 1
            set net [[$link findITerm Q] getNet]
            continue
        }
        set clock [clock_root $link]
        if {$previous_clock ne "" && $clock ne $previous_clock && !$previous_lockup} {
            lappend chain_faults "chain $chain changes clock at [plain_name $link] without a lockup latch"
        }
        if {[string match */u_sync*/stage1* [plain_name $link]]} {
            lappend chain_faults "chain $chain holds the synchronizer first stage [plain_name $link]"
        }
        set previous_clock $clock
        set previous_lockup 0
        incr flops
        set net [[$link findITerm Q] getNet]
    }
    lappend lengths $flops
}
set unchained 0
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst] && ![dict exists $in_chain $inst]} {
        incr unchained
    }
}
set longest  [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
verdict scan_chains [expr {[llength $chain_faults] == 0 && $unchained == 0 && $longest - $shortest <= 1}] \
    "$chains chains of [join $lengths {, }] flops, $unchained scan flops outside them[expr {[llength $chain_faults] ? ", [join [lrange $chain_faults 0 3] {; }]" : ""}]"

# Every scan enable pin hangs on a tree from scan_en with at most eight loads
# a net.
set enable_pins 0
set widest 0
set pending [list [[$block findBTerm scan_en] getNet]]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr loads
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCE"} {
            incr enable_pins
        } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    set widest [expr {max($widest, $loads)}]
}
set scan_flops [llength [lmap inst [$block getInsts] {expr {[is_scan_flop $inst] ? $inst : [continue]}}]]
verdict scan_enable [expr {$enable_pins == $scan_flops && $widest <= 8}] \
    "$enable_pins of $scan_flops scan enable pins on the scan_en tree, at most $widest loads a net"

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
# Signals may use Metal1 to Metal5 and TopMetal1; TopMetal2 is the chip's.
set tech    [$db getTech]
set lowest  [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set highest [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set ceiling [[$tech findLayer TopMetal1] getRoutingLevel]
set top_two {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq "TopMetal2"} {
                lappend top_two [$net getName]
            }
        }
    }
}
verdict routing_layers [expr {$lowest >= 1 && $highest <= $ceiling && [llength $top_two] == 0}] \
    "signals on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), [llength [lsort -unique $top_two]] nets on TopMetal2"

# ----------------------------------------------------------------------------
# Unit regions of a derivative level
# ----------------------------------------------------------------------------
# Where a level holds units in regions (UNIT_REGIONS, and UNIT_GUIDES through
# the first placement), their boxes are drawn again from the placed macros.
# The registers on each coefficient macro's pins must lie in their box, and
# most registers of each lane and of the engine in theirs.
if {[info exists ::env(UNIT_REGIONS)] && $::env(UNIT_REGIONS) ne ""} {
    proc master_name {inst} {
        [$inst getMaster] getName
    }

    # The check reads no Liberty, so a register is a cell with a clock pin.
    proc is_register {inst} {
        expr {![[$inst getMaster] isBlock] && [[$inst getMaster] findMTerm CLK] ne "NULL"}
    }

    # Registers on a macro's signal pins through buffers and delay cells,
    # leaving out pins tied to a constant
    proc pin_registers {macro} {
        set found {}
        set seen {}
        set pending {}
        foreach iterm [$macro getITerms] {
            set net [$iterm getNet]
            if {[[$iterm getMTerm] getSigType] ne "SIGNAL" || $net eq "NULL"} continue
            set tied 0
            foreach other [$net getITerms] {
                if {[string match sg13g2_tie* [master_name [$other getInst]]]} {
                    set tied 1
                }
            }
            if {!$tied} {
                lappend pending $net
            }
        }
        while {[llength $pending]} {
            set net [lindex $pending 0]
            set pending [lrange $pending 1 end]
            if {$net in $seen} continue
            lappend seen $net
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[[$inst getMaster] isBlock]} continue
                if {[is_register $inst]} {
                    if {[[$iterm getMTerm] getName] in {D Q}} {
                        lappend found $inst
                    }
                } elseif {[regexp {^sg13g2_(buf_|dlygate)} [master_name $inst]]} {
                    foreach other [$inst getITerms] {
                        if {[[$other getMTerm] getSigType] eq "SIGNAL" && [$other getNet] ne "NULL"} {
                            lappend pending [$other getNet]
                        }
                    }
                }
            }
        }
        lsort -unique $found
    }

    proc inside {inst box} {
        lassign [box_of $inst] llx lly urx ury
        lassign $box x1 y1 x2 y2
        expr {$llx >= $x1 - 0.01 && $lly >= $y1 - 0.01 && $urx <= $x2 + 0.01 && $ury <= $y2 + 0.01}
    }

    proc registers_named {patterns} {
        global block
        set found {}
        foreach inst [$block getInsts] {
            if {![is_register $inst]} continue
            foreach pattern $patterns {
                if {[string match $pattern [string map {\\[ [ \\] ]} [plain_name $inst]]]} {
                    lappend found $inst
                    break
                }
            }
        }
        return $found
    }

    set depth  $::env(COEF_REGISTER_DEPTH)
    set reach  $::env(LANE_REGION_REACH)
    lassign [box_of $cb0] cb0_llx cb0_lly cb0_urx cb0_ury
    lassign [box_of $cb1] cb1_llx cb1_lly cb1_urx cb1_ury
    lassign [box_of $cb2] cb2_llx cb2_lly cb2_urx cb2_ury
    lassign [box_of $cb3] cb3_llx cb3_lly cb3_urx cb3_ury
    set central_low  [expr {$cb1_ury + $halo + $depth}]
    set central_high [expr {[lindex [box_of [lindex $work_banks 0]] 1] - $halo}]
    set gap_centre   [expr {([lindex $wb_gap 0] + [lindex $wb_gap 1]) / 2}]
    set engine_half  [expr {$::env(ENGINE_REGION_WIDTH) / 2.0}]
    set unit_boxes [dict create \
        coef0  [list $cb0_llx [expr {$cb0_ury + $halo}] $cb0_urx [expr {$cb1_lly - $halo}]] \
        coef1  [list $cb1_llx [expr {$cb1_ury + $halo}] $cb1_urx [expr {$cb1_ury + $halo + $depth}]] \
        coef2  [list $cb2_llx [expr {$cb2_ury + $halo}] $cb2_urx [expr {$cb3_lly - $halo}]] \
        coef3  [list $cb3_llx [expr {$cb3_ury + $halo}] $cb3_urx [expr {$cb3_ury + $halo + $depth}]] \
        lane0  [list $cb1_llx $central_low [expr {$cb1_urx + $reach}] $central_high] \
        lane1  [list [expr {$cb3_llx - $reach}] $central_low $cb3_urx $central_high] \
        engine [list [expr {$gap_centre - $engine_half}] $central_low [expr {$gap_centre + $engine_half}] $central_high]]
    if {"settings" in $::env(UNIT_GUIDES)} {
        dict set unit_boxes settings [list [expr {$cb1_urx + $reach}] [expr {($central_low + $central_high) / 2}] \
            [expr {$gap_centre - $engine_half}] $central_high]
    }

    # Every register of a coefficient macro in its box
    set coef_text {}
    set coef_ok 1
    foreach macro [list $cb0 $cb1 $cb2 $cb3] name {coef0 coef1 coef2 coef3} {
        set registers [pin_registers $macro]
        set held 0
        foreach inst $registers {
            incr held [inside $inst [dict get $unit_boxes $name]]
        }
        if {$held != [llength $registers] || [llength $registers] == 0} {
            set coef_ok 0
        }
        lappend coef_text "CB[string index $name end] $held of [llength $registers]"
    }
    verdict coef_registers $coef_ok \
        "registers of each coefficient macro in the channel (CB0, CB2) or north of the inner tier (CB1, CB3): [join $coef_text {, }]"

    # Every register of the cells that a level adds to a coefficient macro's
    # region by name (COEF0_CELLS to COEF3_CELLS, a memory self-test collar)
    # in that box
    set named_text {}
    set named_ok 1
    foreach name {coef0 coef1 coef2 coef3} {
        if {![info exists ::env([string toupper $name]_CELLS)]} continue
        set registers [registers_named [regexp -all -inline {\S+} $::env([string toupper $name]_CELLS)]]
        set held 0
        foreach inst $registers {
            incr held [inside $inst [dict get $unit_boxes $name]]
        }
        if {$held != [llength $registers] || [llength $registers] == 0} {
            set named_ok 0
        }
        lappend named_text "CB[string index $name end] $held of [llength $registers]"
    }
    if {[llength $named_text] > 0} {
        verdict coef_named $named_ok "registers named with each coefficient macro in its box: [join $named_text {, }]"
    }

    # Nearly all registers of each unit with a guide (the lanes, the engine,
    # and where a level has one the register file) in their boxes. A guide
    # holds them through the first placement alone, and the repairs move a
    # few across its edge.
    set share_limit $::env(UNIT_REGISTER_SHARE)
    set unit_text {}
    set unit_ok 1
    foreach name $::env(UNIT_GUIDES) {
        set registers [registers_named [regexp -all -inline {\S+} $::env([string toupper $name]_CELLS)]]
        set held 0
        foreach inst $registers {
            incr held [inside $inst [dict get $unit_boxes $name]]
        }
        set share [expr {[llength $registers] ? 100.0 * $held / [llength $registers] : 0.0}]
        if {$share < $share_limit} {
            set unit_ok 0
        }
        lappend unit_text [format "%s %.1f%% of %d" $name $share [llength $registers]]
    }
    verdict unit_regions $unit_ok "registers in their unit's box, at least $share_limit%: [join $unit_text {, }]"

    # No region box reaches into a keep-out.
    set crossing {}
    dict for {name box} $unit_boxes {
        lassign $box x1 y1 x2 y2
        foreach keepout $keepouts {
            lassign [lmap value $keepout {um $value}] k1 l1 k2 l2
            if {$x2 > $k1 + 0.01 && $x1 < $k2 - 0.01 && $y2 > $l1 + 0.01 && $y1 < $l2 - 0.01} {
                lappend crossing $name
                break
            }
        }
    }
    verdict region_keepouts [expr {[llength $crossing] == 0}] \
        "[dict size $unit_boxes] unit boxes clear of the keep-outs[expr {[llength $crossing] ? ", crossing: [join $crossing {, }]" : ""}]"
}

# ----------------------------------------------------------------------------
# Spare cells of a derivative level
# ----------------------------------------------------------------------------
# Where a level carries spare islands (SPARE_MIX), each island must hold its
# mix, every register must lie within SPARE_REACH of an island, no spare may
# stand in a forbidden area, and every spare must be tied, unloaded and, for
# a flop, on the core clock and reset. A level with a spare clock gate
# (SPARE_CLOCK_GATE), extra cells for one unit (SPARE_UNIT_EXTRA) or spare
# outputs on nets of their own (SPARE_OUTPUT_NETS) gets a check of each.
if {[info exists ::env(SPARE_MIX)] && $::env(SPARE_MIX) ne ""} {
    proc setting {name} {
        expr {[info exists ::env($name)] ? $::env($name) : ""}
    }
    set spare_flop  $::env(SPARE_FLOP)
    set spare_tie   $::env(SPARE_TIE)
    set spare_gater [setting SPARE_CLOCK_GATE]
    set control_names [lmap unit $::env(SPARE_CONTROL_UNITS) {lindex $unit 0}]

    # Expected cells of an island, with one tie cell for eight inputs
    proc expected_mix {kind island} {
        global db spare_flop spare_tie spare_gater
        set mix [dict create]
        foreach {master count} $::env(SPARE_MIX) {
            if {$kind eq "control"} {
                set count [expr {$master eq $spare_flop ? $::env(SPARE_CONTROL_FLOPS) : $count * $::env(SPARE_CONTROL_GATES)}]
            }
            dict incr mix $master $count
        }
        if {$kind eq "control"} {
            set extra $::env(SPARE_CONTROL_EXTRA)
            if {$spare_gater ne ""} {
                lappend extra $spare_gater 1
            }
            foreach entry [setting SPARE_UNIT_EXTRA] {
                if {[lindex $entry 0] eq $island} {
                    lappend extra {*}[lrange $entry 1 end]
                }
            }
            foreach {master count} $extra {
                dict incr mix $master $count
            }
        }
        set inputs 0
        dict for {master count} $mix {
            foreach mterm [[$db findMaster $master] getMTerms] {
                if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} continue
                if {$master eq $spare_flop && [$mterm getName] ne "D"} continue
                if {$master eq $spare_gater && [$mterm getName] ne "GATE"} continue
                incr inputs $count
            }
        }
        dict set mix $spare_tie [expr {($inputs + 7) / 8}]
        return $mix
    }

    # Islands by name: spare_ISLAND_CELL_INDEX
    set islands [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match spare_* $name]} continue
        set short [string map {sg13g2_ ""} [[$inst getMaster] getName]]
        if {![regexp "^spare_(.+)_${short}_\[0-9\]+\$" $name -> island]} {
            set island "?"
        }
        dict lappend islands $island $inst
    }

    # Count and mix of each island
    set mix_faults {}
    set control_faults {}
    set control_text {}
    set kinds [dict create lattice 0 control 0]
    set spare_area 0.0
    set spare_total 0
    dict for {island insts} $islands {
        set kind [expr {$island in $control_names ? "control" : "lattice"}]
        dict incr kinds $kind
        set found [dict create]
        foreach inst $insts {
            dict incr found [[$inst getMaster] getName]
            set spare_area [expr {$spare_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
            incr spare_total
        }
        set want [expected_mix $kind $island]
        foreach master [lsort -unique [concat [dict keys $found] [dict keys $want]]] {
            set have [expr {[dict exists $found $master] ? [dict get $found $master] : 0}]
            set need [expr {[dict exists $want $master] ? [dict get $want $master] : 0}]
            if {$have != $need} {
                lappend mix_faults "$island $master $have of $need"
                if {$kind eq "control"} {
                    lappend control_faults "$island $master $have of $need"
                }
            }
        }
        if {$kind eq "control"} {
            lappend control_text [format "%s %d cells, %d flops" $island [llength $insts] \
                [expr {[dict exists $found $spare_flop] ? [dict get $found $spare_flop] : 0}]]
        }
    }
    set missing_control [lmap name $control_names {expr {[dict exists $islands $name] ? [continue] : $name}}]
    verdict spare_islands [expr {[llength $mix_faults] == 0 && [llength $missing_control] == 0 && [dict size $islands] > 0}] \
        [format "%d islands (%d lattice and stack, %d control), %d cells, %.1f um2%s%s" [dict size $islands] \
            [dict get $kinds lattice] [dict get $kinds control] $spare_total $spare_area \
            [expr {[llength $mix_faults] ? ", wrong mix: [join [lrange $mix_faults 0 4] {, }]" : ""}] \
            [expr {[llength $missing_control] ? ", no island for [join $missing_control {, }]" : ""}]]

    # Control islands with the clock gate and the extra cells of their unit
    if {$spare_gater ne "" || [setting SPARE_UNIT_EXTRA] ne ""} {
        verdict spare_control [expr {[llength $control_faults] == 0 && [llength $missing_control] == 0}] \
            "[join $control_text {, }][expr {[llength $control_faults] ? ", wrong mix: [join [lrange $control_faults 0 4] {, }]" : ""}][expr {[llength $missing_control] ? ", no island for [join $missing_control {, }]" : ""}]"
    }

    # Utilization with and without the spares, cells as placed
    set placed_area 0.0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set placed_area [expr {$placed_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
    }
    puts [format "INFO spare_area     placed cells and macros %.1f%% of the core with the spares, %.1f%% without (spares %.1f um2)" \
        [expr {100.0 * ($placed_area + $macro_area) / $core_area}] \
        [expr {100.0 * ($placed_area - $spare_area + $macro_area) / $core_area}] $spare_area]

    # Distance from every register to the centre of its nearest island
    set centres {}
    dict for {island insts} $islands {
        set sum_x 0.0
        set sum_y 0.0
        foreach inst $insts {
            set box [$inst getBBox]
            set sum_x [expr {$sum_x + [um [$box xMin]] / 2.0 + [um [$box xMax]] / 2.0}]
            set sum_y [expr {$sum_y + [um [$box yMin]] / 2.0 + [um [$box yMax]] / 2.0}]
        }
        lappend centres [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
    }
    set reach $::env(SPARE_REACH)
    set farthest 0.0
    set farthest_name ""
    set beyond 0
    set registers 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [[$inst getMaster] findMTerm CLK] eq "NULL"} continue
        if {[string match spare_* [$inst getName]]} continue
        incr registers
        set box [$inst getBBox]
        set x [expr {[um [$box xMin]] / 2.0 + [um [$box xMax]] / 2.0}]
        set y [expr {[um [$box yMin]] / 2.0 + [um [$box yMax]] / 2.0}]
        set nearest ""
        foreach centre $centres {
            lassign $centre cx cy
            set distance [expr {hypot($x - $cx, $y - $cy)}]
            if {$nearest eq "" || $distance < $nearest} {
                set nearest $distance
            }
        }
        if {$nearest eq "" || $nearest > $reach} {
            incr beyond
        }
        if {$nearest ne "" && $nearest > $farthest} {
            set farthest $nearest
            set farthest_name [plain_name $inst]
        }
    }
    verdict spare_reach [expr {$beyond == 0 && $registers > 0}] \
        [format "%d registers, %d beyond %s um of an island, farthest %.1f um (%s)" $registers $beyond $reach $farthest $farthest_name]

    # Forbidden areas: keep-outs, channels under the inner tiers, pin bands
    # and placement regions
    set forbidden $keepouts
    foreach {outer inner} [list $cb0 $cb1 $cb2 $cb3] {
        set o [$outer getBBox]
        set i [$inner getBBox]
        lappend forbidden [list [$o xMin] [$o yMax] [$o xMax] [$i yMin]]
    }
    set band [expr {round($::env(SPARE_PIN_BAND) * [$block getDbUnitsPerMicron])}]
    set edges [dict create]
    foreach bterm [$block getBTerms] {
        set box [$bterm getBBox]
        set distances [dict create \
            west  [expr {[$box xMin] - [$die xMin]}] east  [expr {[$die xMax] - [$box xMax]}] \
            south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
        dict lappend edges [lindex [lsort -stride 2 -index 1 -integer $distances] 0] [list [$box xCenter] [$box yCenter]]
    }
    dict for {edge centres_of_pins} $edges {
        set xs [lmap centre $centres_of_pins {lindex $centre 0}]
        set ys [lmap centre $centres_of_pins {lindex $centre 1}]
        set x1 [expr {[tcl::mathfunc::min {*}$xs] - $band}]
        set x2 [expr {[tcl::mathfunc::max {*}$xs] + $band}]
        set y1 [expr {[tcl::mathfunc::min {*}$ys] - $band}]
        set y2 [expr {[tcl::mathfunc::max {*}$ys] + $band}]
        switch $edge {
            west  { lappend forbidden [list [$die xMin] $y1 [expr {[$core xMin] + $band}] $y2] }
            east  { lappend forbidden [list [expr {[$core xMax] - $band}] $y1 [$die xMax] $y2] }
            south { lappend forbidden [list $x1 [$die yMin] $x2 [expr {[$core yMin] + $band}]] }
            north { lappend forbidden [list $x1 [expr {[$core yMax] - $band}] $x2 [$die yMax]] }
        }
    }
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            lappend forbidden [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set inside {}
    dict for {island insts} $islands {
        foreach inst $insts {
            set box [$inst getBBox]
            foreach area $forbidden {
                lassign $area x1 y1 x2 y2
                if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
                    lappend inside $island
                    break
                }
            }
        }
    }
    set inside [lsort -unique $inside]
    verdict spare_clear [expr {[llength $inside] == 0}] \
        "[llength $forbidden] forbidden areas, [llength $inside] islands inside one[expr {[llength $inside] ? ": [join [lrange $inside 0 4] {, }]" : ""}]"

    # Ties, loads, clock and reset
    set reference ""
    foreach inst [$block getInsts] {
        if {[string match $::env(SPARE_REFERENCE) [string map {\\[ [ \\] ]} [plain_name $inst]]]} {
            set reference $inst
            break
        }
    }
    proc root_of {net} {
        while {$net ne "NULL"} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq "" || ![regexp {^sg13g2_buf_} [[$driver getMaster] getName]]} {
                return $net
            }
            set net [[$driver findITerm A] getNet]
        }
        return $net
    }
    proc driver_master {net} {
        if {$net eq "NULL"} {
            return ""
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                return [[[$iterm getInst] getMaster] getName]
            }
        }
        return ""
    }
    # Spares that an ECO has wired into the logic, listed in SPARE_USED_FILE,
    # are left out of the wiring check.
    set used {}
    if {[info exists ::env(SPARE_USED_FILE)] && $::env(SPARE_USED_FILE) ne ""} {
        if {![file exists $::env(SPARE_USED_FILE)]} {
            error "check_floorplan: no list of used spares at $::env(SPARE_USED_FILE)"
        }
        set list_file [open $::env(SPARE_USED_FILE)]
        set used [regexp -all -inline {\S+} [read $list_file]]
        close $list_file
    }
    set wiring_faults {}
    if {$reference eq ""} {
        lappend wiring_faults "no register matches $::env(SPARE_REFERENCE)"
    } else {
        set clock_net [clock_root $reference]
        set reset_net [root_of [[$reference findITerm RESET_B] getNet]]
    }
    dict for {island insts} $islands {
        foreach inst $insts {
            set master [[$inst getMaster] getName]
            if {$master in [list $spare_tie $spare_gater] || [$inst getName] in $used} continue
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                set pin [$mterm getName]
                if {[$mterm getSigType] in {POWER GROUND}} continue
                set net [$iterm getNet]
                if {$master eq $spare_flop} {
                    switch $pin {
                        CLK     { set ok [expr {$reference ne "" && [clock_root $inst] eq $clock_net}] }
                        RESET_B { set ok [expr {$reference ne "" && $net ne "NULL" && [root_of $net] eq $reset_net}] }
                        D       { set ok [expr {[driver_master $net] eq $spare_tie}] }
                        default { set ok 1 }
                    }
                } elseif {[$mterm getIoType] eq "INPUT"} {
                    set ok [expr {[driver_master $net] eq $spare_tie}]
                } else {
                    set ok [expr {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1}]
                }
                if {!$ok} {
                    lappend wiring_faults "[$inst getName]/$pin"
                }
            }
        }
    }
    verdict spare_wiring [expr {[llength $wiring_faults] == 0}] \
        "[llength $used] spares used by an ECO, the others with gate inputs on tie cells, outputs unloaded, flops on the core clock and reset with D tied[expr {[llength $wiring_faults] ? ", faults: [join [lrange $wiring_faults 0 4] {, }]" : ""}]"

    # One clock gate in each control island, on the core clock with its
    # enable tied
    if {$spare_gater ne ""} {
        set gater_faults {}
        set gaters 0
        dict for {island insts} $islands {
            set count 0
            foreach inst $insts {
                if {[[$inst getMaster] getName] ne $spare_gater} continue
                incr count
                incr gaters
                if {[$inst getName] in $used} continue
                if {$reference eq "" || [clock_root $inst] ne $clock_net} {
                    lappend gater_faults "[$inst getName]/CLK off the core clock"
                }
                if {[driver_master [[$inst findITerm GATE] getNet]] ne $spare_tie} {
                    lappend gater_faults "[$inst getName]/GATE not tied"
                }
            }
            set need [expr {$island in $control_names ? 1 : 0}]
            if {$count != $need} {
                lappend gater_faults "$island with $count"
            }
        }
        verdict spare_clock_gate [expr {[llength $gater_faults] == 0}] \
            "$gaters $spare_gater in [llength $control_names] control islands, CLK on the core clock, GATE tied[expr {[llength $gater_faults] ? ", faults: [join [lrange $gater_faults 0 4] {, }]" : ""}]"
    }

    # Every output of an unused spare on a net of its own, Q_N of the flops
    # included; a flop's Q belongs to its scan chain.
    if {[setting SPARE_OUTPUT_NETS] eq "1"} {
        set output_faults {}
        set outputs 0
        dict for {island insts} $islands {
            foreach inst $insts {
                set master [[$inst getMaster] getName]
                if {$master eq $spare_tie || [$inst getName] in $used} continue
                foreach iterm [$inst getITerms] {
                    set mterm [$iterm getMTerm]
                    if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "OUTPUT"} continue
                    if {$master eq $spare_flop && [$mterm getName] eq "Q"} continue
                    incr outputs
                    set net [$iterm getNet]
                    if {$net eq "NULL"} {
                        lappend output_faults "[$inst getName]/[$mterm getName] on no net"
                    } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] != 1} {
                        lappend output_faults "[$inst getName]/[$mterm getName] shares [$net getName]"
                    }
                }
            }
        }
        verdict spare_outputs [expr {[llength $output_faults] == 0 && $outputs > 0}] \
            "$outputs outputs of unused spares, each alone on a net of its own[expr {[llength $output_faults] ? ", faults: [join [lrange $output_faults 0 4] {, }]" : ""}]"
    }
}

puts [expr {$failures ? "check_floorplan: $failures checks failed" : "check_floorplan: all checks passed"}]
exit [expr {$failures ? 1 : 0}]
