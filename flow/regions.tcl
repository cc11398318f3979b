# ============================================================================
# regions.tcl - unit regions beside the macros that they serve
# ============================================================================
# Sourced by place.tcl before the first placement where UNIT_REGIONS names
# regions. Each region is drawn from the macros found by query.

# ----------------------------------------------------------------------------
# Macros and their keep-outs
# ----------------------------------------------------------------------------
lassign $::env(WORK_BANKS) unit_wb_master unit_wb_pattern
lassign $::env(COEF_BANKS) unit_cb_master unit_cb_pattern
lassign [find_macros $unit_wb_master $unit_wb_pattern] unit_wb0 unit_wb1 unit_wb2 unit_wb3
lassign [find_macros $unit_cb_master $unit_cb_pattern] unit_cb0 unit_cb1 unit_cb2 unit_cb3

proc unit_um {value} {
    expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}
set unit_halo  [unit_um $::env(MACRO_HALO)]
set unit_depth [unit_um $::env(COEF_REGISTER_DEPTH)]
set unit_reach [unit_um $::env(LANE_REGION_REACH)]
set unit_half  [unit_um [expr {$::env(ENGINE_REGION_WIDTH) / 2.0}]]

# Rows between the coefficient registers over the inner tier and the keep-out
# of the north row
set unit_low  [expr {[[$unit_cb1 getBBox] yMax] + $unit_halo + $unit_depth}]
set unit_high [expr {[[$unit_wb0 getBBox] yMin] - $unit_halo}]
set unit_gap  [expr {([[$unit_wb1 getBBox] xMax] + [[$unit_wb2 getBBox] xMin]) / 2}]

# ----------------------------------------------------------------------------
# Region boxes
# ----------------------------------------------------------------------------
# A lane stands over the coefficient stack that it reads and writes, and
# reaches LANE_REGION_REACH past it towards the centre. The register file
# takes the northern half of the rows between lane 0 and the engine.
proc unit_region_box {name} {
    global core unit_halo unit_depth unit_reach unit_half unit_low unit_high unit_gap
    global unit_cb0 unit_cb1 unit_cb2 unit_cb3 unit_wb1 unit_wb2
    switch $name {
        lane0 {
            return [list [[$unit_cb1 getBBox] xMin] $unit_low [expr {[[$unit_cb1 getBBox] xMax] + $unit_reach}] $unit_high]
        }
        lane1 {
            return [list [expr {[[$unit_cb3 getBBox] xMin] - $unit_reach}] $unit_low [[$unit_cb3 getBBox] xMax] $unit_high]
        }
        clock_mux {
            set bottom [expr {[[$unit_wb1 getBBox] yMin] - $unit_halo}]
            return [list [expr {[[$unit_wb1 getBBox] xMax] + $unit_halo}] [expr {$bottom - [unit_um $::env(CLOCK_MUX_DEPTH)]}] \
                         [expr {[[$unit_wb2 getBBox] xMin] - $unit_halo}] $bottom]
        }
        engine {
            return [list [expr {$unit_gap - $unit_half}] $unit_low [expr {$unit_gap + $unit_half}] $unit_high]
        }
        settings {
            return [list [expr {[[$unit_cb1 getBBox] xMax] + $unit_reach}] [expr {($unit_low + $unit_high) / 2}] \
                         [expr {$unit_gap - $unit_half}] $unit_high]
        }
        coef0 - coef2 {
            set outer [[set unit_cb[string index $name end]] getBBox]
            set inner [[set unit_cb[expr {[string index $name end] + 1}]] getBBox]
            return [list [$outer xMin] [expr {[$outer yMax] + $unit_halo}] [$outer xMax] [expr {[$inner yMin] - $unit_halo}]]
        }
        coef1 - coef3 {
            set box [[set unit_cb[string index $name end]] getBBox]
            set bottom [expr {[$box yMax] + $unit_halo}]
            return [list [$box xMin] $bottom [$box xMax] [expr {$bottom + $unit_depth}]]
        }
    }
    error "regions: no box is drawn for $name"
}

# ----------------------------------------------------------------------------
# Members
# ----------------------------------------------------------------------------
# Registers on a macro's signal pins through buffers alone: its capture
# registers and the registers of its address, data and enables
proc macro_registers {macro} {
    set found {}
    set seen {}
    set pending {}
    # Pins tied to a constant share their tie net with constant registers.
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL" || $net eq "NULL"} continue
        set tied 0
        foreach other [$net getITerms] {
            if {[string match sg13g2_tie* [master_of [$other getInst]]]} {
                set tied 1
            }
        }
        if {!$tied} {
            lappend pending $net
        }
    }
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net in $seen} continue
        lappend seen $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {$inst eq $macro || [[$inst getMaster] isBlock]} continue
            if {[[$inst getMaster] isSequential]} {
                if {[[$iterm getMTerm] getName] in {D Q}} {
                    lappend found $inst
                }
            } elseif {[string match sg13g2_buf_* [master_of $inst]]} {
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

# Cells whose every load is a member join the members, from the members'
# inputs backwards, so that a unit's logic stands with its registers.
proc with_fan_in {members} {
    set inside [dict create]
    foreach inst $members {
        dict set inside $inst 1
    }
    set pending $members
    while {[llength $pending] > 0} {
        set inst [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set driver [driver_of [$iterm getNet]]
            if {$driver eq "" || [is_port $driver]} continue
            set source [$driver getInst]
            if {[dict exists $inside $source]} continue
            set master [$source getMaster]
            if {[$master isSequential] || [$master isBlock] || [string match sg13g2_tie* [$master getName]]} continue
            set owned 1
            foreach output [$source getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                if {[llength [[$output getNet] getBTerms]] > 0} {
                    set owned 0
                }
                foreach load [[$output getNet] getITerms] {
                    if {[$load isInputSignal] && ![dict exists $inside [$load getInst]]} {
                        set owned 0
                        break
                    }
                }
            }
            if {$owned} {
                dict set inside $source 1
                lappend pending $source
            }
        }
    }
    dict keys $inside
}

# Instances whose names match the patterns of NAME_CELLS. Split on spaces
# alone, so that the escaped brackets of the patterns reach string match.
proc named_cells {name} {
    global block
    set patterns [regexp -all -inline {\S+} $::env([string toupper $name]_CELLS)]
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set inst_name [string map {\\[ [ \\] ]} [plain_name $inst]]
        foreach pattern $patterns {
            if {[string match $pattern $inst_name]} {
                lappend found $inst
                break
            }
        }
    }
    return $found
}

# The lanes and the engine take their instances by name with their fan-in,
# the coefficient regions the registers of their macro and any cells that
# COEF0_CELLS to COEF3_CELLS name.
proc unit_members {name} {
    if {[string match coef* $name]} {
        global unit_cb[string index $name end]
        set members [macro_registers [set unit_cb[string index $name end]]]
        if {[info exists ::env([string toupper $name]_CELLS)]} {
            set members [lsort -unique [concat $members [named_cells $name]]]
        }
        return $members
    }
    with_fan_in [named_cells $name]
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------
# Guides hold their units through the first placement alone, and placement
# regions through the placement stage. They are then taken away, because a
# region is closed to every cell outside its group, the buffers of the tree
# and of the repairs too.
set unit_guides [expr {[info exists ::env(UNIT_GUIDES)] ? $::env(UNIT_GUIDES) : {}}]
set unit_place_regions [expr {[info exists ::env(UNIT_PLACE_REGIONS)] ? $::env(UNIT_PLACE_REGIONS) : {}}]

proc release_unit_guides {} {
    global unit_guides
    release_units $unit_guides
}

# The placement regions are let go before the clock tree, whose
# legalization and hold repair then move cells along their rows. Their
# registers are therefore placed COEF_CHANNEL_INSET inside the end of their
# box that does not lie at the core edge, so that such moves leave them in
# it (run 32: a capture register of CB2 placed at the inner end of its
# channel ended 0.48 um beyond it, and on the self-test level another 4.32
# um). An end within a micron of the core edge is left as it is: the rows
# end there, and no move passes it.
set unit_inset [expr {[info exists ::env(COEF_CHANNEL_INSET)] ? [unit_um $::env(COEF_CHANNEL_INSET)] : 0}]
set unit_core  [$block getCoreArea]
set unit_edge  [unit_um 1.0]

foreach name [concat $::env(UNIT_REGIONS) $unit_place_regions $unit_guides] {
    lassign [unit_region_box $name] low_x low_y high_x high_y
    if {$name in $unit_place_regions} {
        if {$low_x > [$unit_core xMin] + $unit_edge} {
            set low_x [expr {$low_x + $unit_inset}]
        }
        if {$high_x < [$unit_core xMax] - $unit_edge} {
            set high_x [expr {$high_x - $unit_inset}]
        }
    }
    set region [odb::dbRegion_create $block unit_$name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $low_x $low_y $high_x $high_y
    set group [odb::dbGroup_create $region unit_$name]
    set members 0
    foreach inst [unit_members $name] {
        if {[$inst getGroup] ne "NULL"} continue
        $group addInst $inst
        incr members
    }
    if {$members == 0} {
        error "regions: no instance joins the region of $name"
    }
    puts [format "place: region %-7s %5d cells in %.1f %.1f %.1f %.1f um" $name $members \
        [expr {$low_x / double($dbu)}] [expr {$low_y / double($dbu)}] \
        [expr {$high_x / double($dbu)}] [expr {$high_y / double($dbu)}]]
}
