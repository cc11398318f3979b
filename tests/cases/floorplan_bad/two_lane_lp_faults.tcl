# ============================================================================
# two_lane_lp_faults.tcl - spare faults of the low-power derivative
# ============================================================================
# Sourced by the floorplan check after it has read the placed layout of
# triangulum_two_lane_lp. The faults of the two-lane derivative come first.
source [file join [file dirname [info script]] two_lane_faults.tcl]

set block [ord::get_db_block]

# Three AND gates taken from the control island of the register file and
# the alarm
set taken 0
foreach inst [$block getInsts] {
    if {[string match spare_settings_and2_1_* [$inst getName]] && $taken < 3} {
        odb::dbInst_destroy $inst
        incr taken
    }
}

# The clock gate of the sequencer's island off the clock, and that of the
# monitor's island with its enable cut
foreach inst [$block getInsts] {
    if {[string match spare_sequencer_lgcp_1_* [$inst getName]]} {
        [$inst findITerm CLK] disconnect
    }
    if {[string match spare_monitor_lgcp_1_* [$inst getName]]} {
        [$inst findITerm GATE] disconnect
    }
}

# A NAND output of island c02r1 on no net, and the Q_N of its flop joined
# to the net of its XOR
foreach inst [$block getInsts] {
    if {[string match spare_c02r1_nand2_1_* [$inst getName]]} {
        [$inst findITerm Y] disconnect
    }
}
set xor_net ""
foreach inst [$block getInsts] {
    if {[string match spare_c02r1_xor2_1_* [$inst getName]]} {
        set xor_net [[$inst findITerm X] getNet]
    }
}
foreach inst [$block getInsts] {
    if {[string match spare_c02r1_sdfrbp_1_* [$inst getName]]} {
        [$inst findITerm Q_N] disconnect
        [$inst findITerm Q_N] connect $xor_net
    }
}
