# ============================================================================
# two_lane_faults.tcl - derivative floorplan faults for check_floorplan
# ============================================================================
# Sourced by the floorplan check after it has read the placed layout of the
# two-lane derivative. The faults of the block come first.
source [file join [file dirname [info script]] faults.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Names as written in the netlist, without the escapes of the DEF
proc netlist_name {inst} {
    string map {\\/ / \\[ [ \\] ]} [$inst getName]
}

# One register on a signal pin of CB3, reached through buffers as the
# check reaches it, moved 100 um north, out of its rows over the inner tier.
# It is the first such register by name, so that the fault does not hang on
# a register name that synthesis or the repairs may place behind other
# cells.
set cb3 ""
foreach inst [$block getInsts] {
    if {[netlist_name $inst] eq {u_core/u_pass/u_coef/u_cb3/u_macro}} {
        set cb3 $inst
    }
}
if {$cb3 eq ""} {
    error "two_lane_faults: no macro u_core/u_pass/u_coef/u_cb3/u_macro"
}
set registers {}
set pending {}
set seen {}
foreach iterm [$cb3 getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
        lappend pending [$iterm getNet]
    }
}
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net in $seen} continue
    lappend seen $net
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {[$master findMTerm CLK] ne "NULL"} {
            if {[[$iterm getMTerm] getName] in {D Q}} {
                lappend registers [list [netlist_name $inst] $inst]
            }
        } elseif {[regexp {^sg13g2_(buf_|dlygate)} [$master getName]]} {
            foreach other [$inst getITerms] {
                if {[[$other getMTerm] getSigType] eq "SIGNAL" && [$other getNet] ne "NULL"} {
                    lappend pending [$other getNet]
                }
            }
        }
    }
}
if {[llength $registers] == 0} {
    error "two_lane_faults: no register on a signal pin of CB3"
}
set moved [lindex [lsort -index 0 $registers] 0 1]
lassign [$moved getLocation] x y
$moved setLocation $x [expr {$y + 100 * $dbu}]

# Lane 1's registers moved 2 mm west, away from CB2 and CB3
foreach inst [$block getInsts] {
    if {[string match u_core/u_pass/g_lane1.u_lane1/* [netlist_name $inst]] && [[$inst getMaster] findMTerm CLK] ne "NULL"} {
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x - 2000 * $dbu}] $y
    }
}

# Spare island c00r1 moved into the channel under CB1
foreach inst [$block getInsts] {
    if {[string match spare_c00r1_* [$inst getName]]} {
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation $x [expr {85 * $dbu}]
    }
}

# The XOR of island c05r3 taken away, and the clock of its flop cut
foreach inst [$block getInsts] {
    if {[string match spare_c05r3_xor2_1_* [$inst getName]]} {
        odb::dbInst_destroy $inst
    }
}
foreach inst [$block getInsts] {
    if {[string match spare_c05r3_sdfrbp_1_* [$inst getName]]} {
        [$inst findITerm CLK] disconnect
    }
}

# Islands c09r2 and c10r2 taken away, so that the registers between them
# lie beyond reach
foreach inst [$block getInsts] {
    if {[string match spare_c09r2_* [$inst getName]] || [string match spare_c10r2_* [$inst getName]]} {
        odb::dbInst_destroy $inst
    }
}
