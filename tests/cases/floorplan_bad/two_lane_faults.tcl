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

# One capture register of CB3 moved 100 um north, out of its rows over the
# inner tier (bit 150 of the read data, bit 6 of partition 3 where each
# partition has registers of its own)
set moved ""
foreach inst [$block getInsts] {
    set name [netlist_name $inst]
    if {[string match {u_core/u_pass/u_coef/read_data\[150\]*} $name] ||
        [string match {u_core/u_pass/u_coef/g_partition\[3\].held\[6\]*} $name]} {
        set moved $inst
    }
}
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
