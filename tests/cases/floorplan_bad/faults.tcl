# ============================================================================
# faults.tcl - floorplan faults that check_floorplan must find
# ============================================================================
# Sourced by the floorplan check after it has read the placed layout.
set block [ord::get_db_block]

# WB0 flipped, with its pins facing away from the core
foreach inst [$block getInsts] {
    if {[string match *u_wb0* [$inst getName]] && [[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        $inst setOrient MX
    }
}

# ring_in_data[0] moved from the west edge to the north edge
set bpin [lindex [[$block findBTerm "ring_in_data\[0\]"] getBPins] 0]
set box  [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set die [$block getDieArea]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer 1000000 [expr {[$die yMax] - 400}] 1000400 [$die yMax]

# Chain 3 cut after its first flop, which timing repair may have put
# behind buffers on the scan input
set first ""
set pending [list [[$block findBTerm "scan_in\[3\]"] getNet]]
while {$first eq "" && [llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            set first [$iterm getInst]
        } else {
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal]} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
}
foreach iterm [[[$first findITerm Q] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
        $iterm disconnect
    }
}

# The keep-out of one macro removed
odb::dbBlockage_destroy [lindex [$block getBlockages] 0]
