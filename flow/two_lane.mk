# ============================================================================
# two_lane.mk - layout settings of the two-lane derivative
# ============================================================================
# These settings replace those of config.mk for triangulum_two_lane.

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
DIE_WIDTH       := 3823.20
DIE_HEIGHT      := 956.34

# Coefficient stacks at the ends of the south row (ends), or on either side
# of its pin gap with the history banks at the ends (centre)
COEF_STACKS     := ends

export COEF_STACKS

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
PICTURE_PREFIX  := two_lane_

export PICTURE_PREFIX

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# The registers of CB1 and CB3 are held in the rows just north of the inner
# tier, and the clock mux under the north pin gap beside the clock pins.
# The registers of CB0 and CB2 are held in the channel under the inner tier
# through placement and let go before the tree's hold repair. Held further,
# the channel would be closed to the hold cells of its own registers, whose
# nets would then cross its ends: 571 nets for 566 tracks at the west end.
# Through the first placement alone, each lane is also held over the
# coefficient stack that it reads and writes, with the selects of its
# operands and its own copies of the error and step registers, and the
# engine under the north pin gap.
UNIT_REGIONS        := coef1 coef3 clock_mux
UNIT_PLACE_REGIONS  := coef0 coef2
UNIT_GUIDES         := lane0 lane1 engine
LANE0_CELLS         := u_core/u_pass/u_lane0/* u_core/u_pass/lane_*\[0\]* u_core/u_pass/*x_select\[0\]* u_core/u_pass/w_select\[0\]* u_core/u_pass/u_normalizer/lane_step_log\[0\]*
LANE1_CELLS         := u_core/u_pass/g_lane1.u_lane1/* u_core/u_pass/lane_*\[1\]* u_core/u_pass/*x_select\[1\]* u_core/u_pass/w_select\[1\]* u_core/u_pass/u_normalizer/lane_step_log\[1\]*
ENGINE_CELLS        := u_core/u_engine/*
LANE_REGION_REACH   := 300
ENGINE_REGION_WIDTH := 1000
COEF_REGISTER_DEPTH := 30
CLOCK_MUX_DEPTH     := 20
# The channel registers are placed this far inside the inner end of their
# box (regions.tcl), beyond the largest move that the legalizations after
# placement made in run 32 (4.32 um).
COEF_CHANNEL_INSET  := 5

export UNIT_REGIONS UNIT_PLACE_REGIONS UNIT_GUIDES LANE0_CELLS LANE1_CELLS ENGINE_CELLS LANE_REGION_REACH ENGINE_REGION_WIDTH COEF_REGISTER_DEPTH CLOCK_MUX_DEPTH COEF_CHANNEL_INSET

# Spare islands on a lattice of SPARE_PITCH_X by SPARE_PITCH_Y um and one at
# the centre of each control unit, and a row along the north edge of the
# registers over each inner tier. A lattice island holds the cells of
# SPARE_MIX; a control island twice the gates, four flops and two buffers
# for long nets. The spare flops take the clock and reset of
# SPARE_REFERENCE.
SPARE_MIX           := sg13g2_nand2_1 1 sg13g2_nor2_1 1 sg13g2_and2_1 1 sg13g2_or2_1 1 \
                       sg13g2_inv_1 2 sg13g2_xor2_1 1 sg13g2_mux2_1 1 sg13g2_sdfrbp_1 1
SPARE_FLOP          := sg13g2_sdfrbp_1
SPARE_TIE           := sg13g2_tielo
SPARE_CONTROL_GATES := 2
SPARE_CONTROL_FLOPS := 4
SPARE_CONTROL_EXTRA := sg13g2_buf_2 2
SPARE_EDGE_REGIONS  := coef1 coef3
SPARE_EDGE_PITCH    := 80
SPARE_PITCH_X       := 200
SPARE_PITCH_Y       := 190
SPARE_ROW_WIDTH     := 24
SPARE_ISLAND_SPACE  := 2
SPARE_PIN_BAND      := 25
SPARE_CHANNEL_MAX   := 60
SPARE_REFERENCE     := u_alarm/count\[0\]*
SPARE_CONTROL_UNITS := {sequencer u_core/u_sequencer/*} {settings u_registers/* u_alarm/*} \
                       {monitor u_core/u_pass/u_monitor/*} \
                       {lane0 u_core/u_pass/lane_*\[0\]* u_core/u_pass/*x_select\[0\]* u_core/u_pass/w_select\[0\]*} \
                       {lane1 u_core/u_pass/lane_*\[1\]* u_core/u_pass/*x_select\[1\]* u_core/u_pass/w_select\[1\]*}

export SPARE_MIX SPARE_FLOP SPARE_TIE SPARE_CONTROL_GATES SPARE_CONTROL_FLOPS SPARE_PITCH_X SPARE_PITCH_Y
export SPARE_CONTROL_EXTRA SPARE_EDGE_REGIONS SPARE_EDGE_PITCH SPARE_ROW_WIDTH SPARE_ISLAND_SPACE SPARE_PIN_BAND SPARE_CHANNEL_MAX SPARE_REFERENCE SPARE_CONTROL_UNITS

# Repair left rst_n on the flops of the core's reset synchronizer with no
# buffer in between, so it is buffered by hand with the test ports.
HAND_BUFFERED_PORTS := scan_clk scan_mode scan_out* rst_n

# ----------------------------------------------------------------------------
# Repair after the tree
# ----------------------------------------------------------------------------
# On the first routed derivative the sign-off extraction read up to 0.3 ns
# less setup slack than the flow on paths that cross the die, so setup is
# repaired with this much in hand.
SETUP_MARGIN        := 0.3

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# The first routed derivative left a ratio of 202 against 200 at a working
# bank's address pin after repair with a margin of 30.
ANTENNA_RATIO_MARGIN := 40

# ----------------------------------------------------------------------------
# Floorplan check
# ----------------------------------------------------------------------------
# Share of each lane's and the engine's registers that must stay in the box
# of its guide, in percent
UNIT_REGISTER_SHARE := 95

# Distance from any register to the centre of its nearest spare island, in
# um
SPARE_REACH         := 150

export UNIT_REGISTER_SHARE SPARE_REACH

# Faults that the check must find on the derivative, and the checks that
# must fail on them
FAULTS_FILE := tests/cases/floorplan_bad/two_lane_faults.tcl
BAD_CHECKS  := north_row pins scan_chains keepouts coef_registers unit_regions spare_islands spare_reach spare_clear spare_wiring

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------
# With the fill spaced as in the block, Metal2 came to 34.7% over the die
# (drawn 14.2%, fill 20.5%) against the kit's 35% (M2.j), so the metal fill
# boxes stand at the kit's least space.
GDS_METAL_FILL_SPACE := 0.42
