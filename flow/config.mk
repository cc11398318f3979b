# ============================================================================
# config.mk - flow settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Platform
# ----------------------------------------------------------------------------
PDK_ROOT        ?= /opt/pdk
FLOW_HOME       ?= /opt/orfs/flow
KIT_REF         := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_DIR    := $(FLOW_HOME)/platforms/ihp-sg13g2

# The views are the platform's where it has them, as sign-off reads them,
# and the kit's otherwise.
kit_view         = $(firstword $(wildcard $(PLATFORM_DIR)/$(1)) $(KIT_REF)/$(2)/$(1))

TECH_LEF        := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
SC_LEF          := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
LIB_SLOW        := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
LIB_FAST        := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib

MACRO_MASTERS   := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
MACRO_LEFS      := $(foreach m,$(MACRO_MASTERS),$(call kit_view,lef/$(m).lef,sg13g2_sram))
MACRO_LIBS_SLOW := $(foreach m,$(MACRO_MASTERS),$(call kit_view,lib/$(m)_slow_1p08V_125C.lib,sg13g2_sram))
MACRO_LIBS_FAST := $(foreach m,$(MACRO_MASTERS),$(call kit_view,lib/$(m)_fast_1p32V_m55C.lib,sg13g2_sram))

# Layer resistance and capacitance of the platform, read at run time
RC_SETTINGS     := $(PLATFORM_DIR)/setRC.tcl

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# Scan flops are kept out of synthesis so that the scan swap finds every
# register as a plain flop. The probe and hold cells are not for logic.
SYNTH_DONT_USE  := sg13g2_sdf* sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
CLOCK_MUX_CELLS := u_clock_mux/*
SYNTH_SDC       := constraints/func_w.sdc

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Outline and margins in um; the specification derives them.
DIE_WIDTH       := 3656.64
DIE_HEIGHT      := 914.76
CORE_MARGIN_X   := 9.6
CORE_MARGIN_Y   := 7.56

# Macro rows: keep-out ring, spacing within a row, north pin gap, and the
# channel under the inner coefficient tier
MACRO_HALO      := 10.0
MACRO_SPACING   := 20.16
NORTH_PIN_GAP   := 120.0
CHANNEL_HEIGHT  := 40.0

# Macros by master and instance pattern
WORK_BANKS      := RM_IHPSG13_2P_256x32_c2_bm_bist */u_banks/u_wb*/u_macro
HISTORY_BANKS   := RM_IHPSG13_2P_256x32_c2_bm_bist */u_history/u_hb*/u_macro
COEF_BANKS      := RM_IHPSG13_1P_64x64_c2_bm_bist */u_coef/u_cb*/u_macro

PIN_LAYER_VERTICAL   := Metal2
PIN_LAYER_HORIZONTAL := Metal3

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
RAIL_WIDTH        := 0.44
STRAP_M5_WIDTH    := 2.0
STRAP_M5_PITCH    := 37.8
STRAP_M5_OFFSET   := 2.78
STRAP_TM1_WIDTH   := 2.2
STRAP_TM1_PITCH   := 75.6
STRAP_TM1_OFFSET  := 13.6

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
LAYOUT_DONT_USE     := sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_lgcp_1
MIN_ROUTING_LAYER   := Metal2
MAX_ROUTING_LAYER   := TopMetal1
PLACE_DENSITY       := 0.60
TARGET_UTILIZATION  := 52
UTILIZATION_MARGIN  := 2

# Every port that switches meets a buffer. These ports are buffered by hand,
# where buffer_ports leaves them out as clocks or as constant in the flow's
# mode.
PORT_BUFFER         := sg13g2_buf_4
HAND_BUFFERED_PORTS := scan_clk scan_mode scan_out*

# The registers of the sample ports and their buffers are placed within this
# many um of the core edge under their pins.
PORT_REGISTER_PORTS := rx_* ref_* can_*
PORT_REGISTER_DEPTH := 40

export PORT_BUFFER HAND_BUFFERED_PORTS PORT_REGISTER_PORTS PORT_REGISTER_DEPTH

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
SCAN_CHAINS     := 8
SCAN_MAP        := sg13g2_dfrbpq_1:sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2:sg13g2_sdfrbpq_2 sg13g2_dfrbp_1:sg13g2_sdfrbp_1 sg13g2_dfrbp_2:sg13g2_sdfrbp_2
LOCKUP_CELL     := sg13g2_dllrq_1
TIE_HIGH_CELL   := sg13g2_tiehi
SCAN_BUFFER     := sg13g2_buf_4
SCAN_OUTPUT_GATE := sg13g2_and2_1
# Clock roots whose flops scan, in chain order: clk_ring, then clk_core
SCAN_CLOCK_ROOTS := clk_ring u_clock_mux/u_clk_out

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# clk_core starts on the output of the test mux, whose cells are sized by
# hand. Leaves drive eight pins at most, the fanout limit of the kit's
# Liberty, and the upper levels keep to Metal4 and Metal5.
CORE_CLOCK_PIN      := u_clock_mux/u_clk_out/X
CTS_CLUSTER_SIZE    := 8
CTS_TRUNK_LAYERS    := Metal4-Metal5

# The tree is built from the two largest buffers alone, whose rise and fall
# delays are close. With buf_4 in the mix the tree took 80 ps off the high
# phase of clk_core at the slow corner, where 40 ps are allowed to it.
CTS_BUF_LIST        := sg13g2_buf_8 sg13g2_buf_16

# Limits of the specification in every mode and corner, in ns: insertion of
# clk_core from its port, and skew of each tree over all of its sinks
CLOCK_MAX_INSERTION := 3.0
CLOCK_MAX_SKEW      := clk_core 0.6 clk_ring 0.8

# Each source clock gets one buffer between its port and the mux flops.
SOURCE_CLOCK_PORTS  := clk_w clk_n
SOURCE_CLOCK_BUFFER := sg13g2_buf_2

# ----------------------------------------------------------------------------
# Repair after the tree
# ----------------------------------------------------------------------------
# Repairs time the flow's mode and these at both corners. Hold is repaired
# with 0.1 ns in hand, which the inputs of the macros need at sign-off.
REPAIR_MODES        := func_n shift
SETUP_MARGIN        := 0.0
HOLD_MARGIN         := 0.1

# Macro outputs whose load exceeds this on placement estimates, in pF, get a
# buffer at the pin. Extraction read up to 37% above these estimates on such
# nets, and sign-off's slow corner 10% above the flow's extraction, so 0.040
# keeps them under the Liberty limit of 0.064.
MACRO_OUTPUT_MAX_CAP := 0.040
MACRO_OUTPUT_BUFFER  := sg13g2_buf_4

export MACRO_OUTPUT_MAX_CAP MACRO_OUTPUT_BUFFER

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Capacity that global routing leaves to the detailed router, by layer
# Reserving tracks (0.65, 0.5, 0.15) overflowed over the inner coefficient
# tier, where the channel nets climb over CB1 and CB3; without it the
# detailed route was clean.
GRT_LAYER_ADJUSTMENTS := Metal2-TopMetal1:0

# Estimates on global routes read hold up to 0.16 ns better than extraction
# on the short scan paths from the ports, hence the wider margin there.
ROUTE_HOLD_MARGIN     := 0.2
ANTENNA_DIODE         := sg13g2_antennanp
ANTENNA_RATIO_MARGIN  := 30
RCX_RULES             := $(PLATFORM_DIR)/rcx_patterns.rules

# Repair on the routed database, on every level: setup on extracted wires
# with a margin for the routing of the changed nets, and a buffer for any
# driver over the fanout limit. A few detailed routes come out far longer
# than their global routes behind drivers of the smallest size, which the
# router's own repair, reading its own extraction, leaves late.
ROUTE_REPAIR        := 1
ROUTE_SETUP_MARGIN  := 0.05
ROUTE_FANOUT_BUFFER := sg13g2_buf_4

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------
FILL_CELLS      := sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
GDS_TECH        := $(PLATFORM_DIR)/sg13g2.lyt
CELL_GDS        := $(call kit_view,gds/sg13g2_stdcell.gds,sg13g2_stdcell) \
                   $(foreach m,$(MACRO_MASTERS),$(call kit_view,gds/$(m).gds,sg13g2_sram))

# Space between the density fill boxes of Metal1 to Metal5, in um
GDS_METAL_FILL_SPACE := 0.6

# The macros' layouts place empty bit-cell frames.
GDS_ALLOW_EMPTY := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)
