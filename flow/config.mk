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
DIE_WIDTH       := 3399.84
DIE_HEIGHT      := 850.50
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

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
SCAN_CHAINS     := 8
SCAN_MAP        := sg13g2_dfrbpq_1:sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2:sg13g2_sdfrbpq_2 sg13g2_dfrbp_1:sg13g2_sdfrbp_1 sg13g2_dfrbp_2:sg13g2_sdfrbp_2
LOCKUP_CELL     := sg13g2_dllrq_1
TIE_HIGH_CELL   := sg13g2_tiehi
SCAN_BUFFER     := sg13g2_buf_4
# Clock roots whose flops scan, in chain order: clk_ring, then clk_core
SCAN_CLOCK_ROOTS := clk_ring u_clock_mux/u_clk_out
