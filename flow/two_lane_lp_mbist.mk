# ============================================================================
# two_lane_lp_mbist.mk - layout settings of the memory self-test level
# ============================================================================
# These settings add to those of two_lane.mk and two_lane_lp.mk for
# triangulum_two_lane_lp_mbist.

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
PICTURE_PREFIX  := two_lane_lp_mbist_

export PICTURE_PREFIX

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The bound on the BIST_EN pins, read after the files of the two functional
# modes. In shift scan_mode holds every BIST_EN at 0.
LEVEL_SDC       := constraints/mbist_func_w.sdc constraints/mbist_func_n.sdc

export LEVEL_SDC

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# The collar of each coefficient macro joins the region or channel that
# holds the macro's capture and write registers. The collars of the working
# and history banks stay free, as the staging and capture registers of those
# banks do.
COEF0_CELLS         := u_core/u_pass/u_coef/g_collar\[0\].u_collar/*
COEF1_CELLS         := u_core/u_pass/u_coef/g_collar\[1\].u_collar/*
COEF2_CELLS         := u_core/u_pass/u_coef/g_collar\[2\].u_collar/*
COEF3_CELLS         := u_core/u_pass/u_coef/g_collar\[3\].u_collar/*

export COEF0_CELLS COEF1_CELLS COEF2_CELLS COEF3_CELLS

# Without a guide the controller drew the register file, the alarm and the
# ring segment 1.5 mm east of their places in release 1.4, and 77 of the
# engine's registers out of its box. Through the first placement the
# controller, the register file and the alarm are therefore held in the
# northern half of the rows between lane 0 and the engine, where release
# 1.4 places the register file, and the controller shares the control
# island of the other two.
UNIT_GUIDES         := lane0 lane1 engine settings
SETTINGS_CELLS      := u_registers/* u_alarm/* u_mbist/*

export UNIT_GUIDES SETTINGS_CELLS

# The collar of CB2 stands at the east end of its channel, under the last
# 100 um of CB3, where the row of islands over the inner tier, ending at
# 3.72 mm with a pitch of 80 um, left its registers up to 155 um from an
# island. At 75 um the row ends at 3.75 mm. At 70 um its first island, at
# the west end, fell into the band along the west pins and was dropped.
SPARE_EDGE_PITCH    := 75

SPARE_CONTROL_UNITS := {sequencer u_core/u_sequencer/*} {settings u_registers/* u_alarm/* u_mbist/*} \
                       {monitor u_core/u_pass/u_monitor/*} \
                       {lane0 u_core/u_pass/lane_*\[0\]* u_core/u_pass/*x_select\[0\]* u_core/u_pass/w_select\[0\]* u_core/u_pass/g_*\[0\]*g_built*} \
                       {lane1 u_core/u_pass/lane_*\[1\]* u_core/u_pass/*x_select\[1\]* u_core/u_pass/w_select\[1\]* u_core/u_pass/g_*\[1\]*g_built*}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The gate of the test logic drives the controller and all ten collars,
# which span the die, so it stands at the controller rather than at the
# centre of its registers. The macros take clk_core on BIST_CLK as well.
CLOCK_GATE_ANCHORS  := u_mbist/u_gate_test/* u_mbist/*
MACRO_CLOCK_PINS    := A_CLK B_CLK A_BIST_CLK B_BIST_CLK

export CLOCK_GATE_ANCHORS MACRO_CLOCK_PINS

# ----------------------------------------------------------------------------
# Repair after the tree
# ----------------------------------------------------------------------------
# Since the routed reading matches sign-off, the setup margin covers the
# loss of the worst path from the tree stage to the route alone, which was
# at most 0.16 ns on this level's layouts, so 0.3 ns leaves 0.14 ns. The
# hold margins of config.mk stand, as run 22 left the hold reading as it
# was.
SETUP_MARGIN        := 0.3

# The first sign-off run of the level found the scan_en tree at buf_1
# throughout, one of its upper nets spanning 1.3 mm with 2.60 ns of slew
# against 2.51 ns, so its buffers from the first level up keep their size.
SCAN_EN_KEEP_LEVEL  := 1

export SCAN_EN_KEEP_LEVEL

# The same run found a staging register of WB0 driving 325 fF against 300
# fF over 1.15 mm, since nothing after the setup repair of this stage looks
# at load. Slew and load are repaired again after it, with 30% of the
# capacitance limit in hand, since extraction read up to 37% above
# placement estimates on long nets, and 20% of the slew limit.
TREE_REPAIR_MARGINS := 30 20

export TREE_REPAIR_MARGINS

# The data, mask and address pins of the BIST side need 0.85 to 1.03 ns of
# hold at the slow corner. Each of their registers drives 2 to 64 pins, so
# the delay goes between the register and its fan-out: one round puts one
# cell after every register short of the margin, the longer cell where it
# is short by more than BIST_HOLD_SPLIT ns.
BIST_HOLD_PINS      := A_BIST_DIN* B_BIST_DIN* A_BIST_BM* B_BIST_BM* A_BIST_ADDR* B_BIST_ADDR*
BIST_HOLD_CELLS     := sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd3_1
BIST_HOLD_SPLIT     := 0.15
BIST_HOLD_ROUNDS    := 6

export BIST_HOLD_PINS BIST_HOLD_CELLS BIST_HOLD_SPLIT BIST_HOLD_ROUNDS

# ----------------------------------------------------------------------------
# Floorplan check
# ----------------------------------------------------------------------------
FAULTS_FILE := tests/cases/floorplan_bad/two_lane_lp_mbist_faults.tcl
BAD_CHECKS  := $(BAD_CHECKS) coef_named
