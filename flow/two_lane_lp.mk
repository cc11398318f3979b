# ============================================================================
# two_lane_lp.mk - layout settings of the low-power derivative
# ============================================================================
# These settings replace those of two_lane.mk for triangulum_two_lane_lp.

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
PICTURE_PREFIX  := two_lane_lp_

export PICTURE_PREFIX

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Release 1.3's alarm ECO took 32 spares from the control island of the
# register file and the alarm and from five islands beyond it, so that
# island gets six flops, twelve AND gates and a buffer more. Every control
# island holds a clock gate, with CLK on the core clock and GATE tied low.
# Every spare output but a flop's Q (the scan chain's) is on a net of its
# own, so that no view carries a pin on no net.
SPARE_UNIT_EXTRA    := {settings sg13g2_sdfrbp_1 6 sg13g2_and2_1 12 sg13g2_buf_2 1}
SPARE_CLOCK_GATE    := sg13g2_lgcp_1
SPARE_OUTPUT_NETS   := 1

export SPARE_UNIT_EXTRA SPARE_CLOCK_GATE SPARE_OUTPUT_NETS

# ----------------------------------------------------------------------------
# Floorplan check
# ----------------------------------------------------------------------------
FAULTS_FILE := tests/cases/floorplan_bad/two_lane_lp_faults.tcl
BAD_CHECKS  := $(BAD_CHECKS) spare_control spare_clock_gate spare_outputs

# ----------------------------------------------------------------------------
# Clock checks
# ----------------------------------------------------------------------------
# A gated flop at the west end moved 3 mm east behind the weakest buffer
# must break the skew.
CLOCK_GATED_FAULT   := u_core/u_pass/u_lane0/u_filter_product/real_sum_1[20]$$_DFF_P_ 3000

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Each lane's share of the pass pipeline has a gate of its own, so its
# registers stand in the lane's generate blocks and join the lane's guide
# and control island by those names.
LANE0_CELLS         := $(LANE0_CELLS) u_core/u_pass/g_*\[0\]*g_built*
LANE1_CELLS         := $(LANE1_CELLS) u_core/u_pass/g_*\[1\]*g_built*
SPARE_CONTROL_UNITS := {sequencer u_core/u_sequencer/*} {settings u_registers/* u_alarm/*} \
                       {monitor u_core/u_pass/u_monitor/*} \
                       {lane0 u_core/u_pass/lane_*\[0\]* u_core/u_pass/*x_select\[0\]* u_core/u_pass/w_select\[0\]* u_core/u_pass/g_*\[0\]*g_built*} \
                       {lane1 u_core/u_pass/lane_*\[1\]* u_core/u_pass/*x_select\[1\]* u_core/u_pass/w_select\[1\]* u_core/u_pass/g_*\[1\]*g_built*}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Each clock gate drives one small buffer beside it, which then drives the
# root of the gate's tree.
CLOCK_GATE_BUFFER   := sg13g2_buf_2

export CLOCK_GATE_BUFFER
