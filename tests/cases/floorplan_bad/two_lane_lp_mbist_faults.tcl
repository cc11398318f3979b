# ============================================================================
# two_lane_lp_mbist_faults.tcl - collar fault of the memory self-test level
# ============================================================================
# Sourced by the floorplan check after it has read the placed layout of
# triangulum_two_lane_lp_mbist. The faults of the low-power derivative come
# first.
source [file join [file dirname [info script]] two_lane_lp_faults.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The fail register of CB2's collar moved 300 um north, out of the channel
# under CB3. It drives no macro pin, so only the collar's own check sees it.
set moved {}
foreach inst [$block getInsts] {
    if {[string match {u_core/u_pass/u_coef/g_collar\[2\].u_collar/fail*} [netlist_name $inst]] &&
        [[$inst getMaster] findMTerm CLK] ne "NULL"} {
        lappend moved $inst
    }
}
if {[llength $moved] == 0} {
    error "two_lane_lp_mbist_faults: no fail register in the collar of CB2"
}
foreach inst $moved {
    lassign [$inst getLocation] x y
    $inst setLocation $x [expr {$y + 300 * $dbu}]
}
