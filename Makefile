# ============================================================================
# Makefile - synthesis, layout and checks of triangulum
# ============================================================================
# make ci runs the checks of every landing. The tools behind each step are
# named in tools/tools.mk.

TOP         := triangulum
LANES       ?= 1
DESIGN_JSON ?= design.json

BUILD       := build
# Other lane counts are synthesized beside the planned one, for their cell
# counts.
SYNTH_DIR   := $(BUILD)/synth$(if $(filter-out 1,$(LANES)),/lanes$(LANES))
FLOW_DIR    := $(BUILD)/flow
EQ_DIR      := $(BUILD)/equivalence
STAMP_DIR   := $(BUILD)/stamps
EARLY_DIR   := $(BUILD)/signoff-early

SIGNOFF_CONFIG := signoff/triangulum.toml
MODES          := func_w func_n shift

include flow/config.mk
include tools/tools.mk
include tools/activity.mk

# A derivative level adds its own settings over those of the block, and a
# level built on a derivative adds its own over those, so LEVEL_MK may name
# several files, read in the order given. Each is part of every stage's
# inputs.
LEVEL_MK    ?=
ifneq ($(LEVEL_MK),)
include $(LEVEL_MK)
endif
FLOW_CONFIG := flow/config.mk $(LEVEL_MK)

# The sources are those that the design description lists, or else every RTL
# file with the package first.
RTL_FILES := $(if $(wildcard $(DESIGN_JSON)),\
    $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))"),\
    rtl/triangulum_pkg.sv $(filter-out rtl/triangulum_pkg.sv,$(sort $(wildcard rtl/*.sv))))
SDC_FILES = $(wildcard constraints/*.sdc)

export TOP LANES FLOW_DIR
export TECH_LEF SC_LEF LIB_SLOW MACRO_LEFS MACRO_LIBS_SLOW RC_SETTINGS
export LAYOUT_DONT_USE MIN_ROUTING_LAYER MAX_ROUTING_LAYER CLOCK_MUX_CELLS
export DIE_WIDTH DIE_HEIGHT CORE_MARGIN_X CORE_MARGIN_Y
export MACRO_HALO MACRO_SPACING NORTH_PIN_GAP CHANNEL_HEIGHT
export WORK_BANKS HISTORY_BANKS COEF_BANKS
export PIN_LAYER_VERTICAL PIN_LAYER_HORIZONTAL
export RAIL_WIDTH STRAP_M5_WIDTH STRAP_M5_PITCH STRAP_M5_OFFSET
export STRAP_TM1_WIDTH STRAP_TM1_PITCH STRAP_TM1_OFFSET
export PLACE_DENSITY TARGET_UTILIZATION UTILIZATION_MARGIN
export SCAN_CHAINS SCAN_MAP SCAN_CLOCK_ROOTS LOCKUP_CELL TIE_HIGH_CELL SCAN_BUFFER SCAN_OUTPUT_GATE

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
# A stage runs again only when the content of its inputs or its settings
# differ from those of its last good run, whatever the dates of the files.
# $(call stage,NAME,INPUT FILES,SETTINGS,OUTPUT,RECIPE)
define stage
	@mkdir -p $(STAMP_DIR)
	@digest=$$( (sha256sum $(2); printf '%s\n' '$(3)') | sha256sum | cut -c1-64 ); \
	stamp=$(STAMP_DIR)/$(1).sha256; \
	if [ -f $$stamp ] && [ -f $(4) ] && [ "$$(cat $$stamp)" = "$$digest" ]; then \
	    echo "$(1): inputs unchanged, kept $(4)"; \
	else \
	    rm -f $$stamp; \
	    echo "$(1): running"; \
	    ( $(5) ) && echo $$digest > $$stamp; \
	fi
endef

.PHONY: synth floorplan place timing cts route final early check-floorplan check-floorplan-bad \
        equivalence equivalence-run equivalence-final picture picture-routed signoff-checks ci ci-group clean

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
synth:
	$(call stage,synth-lanes$(LANES),$(RTL_FILES) $(wildcard $(DESIGN_JSON)) $(SDC_FILES) tools/synth.tcl tools/tools.mk $(FLOW_CONFIG),LANES=$(LANES),$(SYNTH_DIR)/$(TOP).v,\
	    mkdir -p $(SYNTH_DIR) && \
	    TOP=$(TOP) LANES=$(LANES) SYNTH_DIR=$(SYNTH_DIR) RTL_FILES="$(RTL_FILES)" \
	    DONT_USE_CELLS="$(SYNTH_DONT_USE)" SYNTH_SDC=$(SYNTH_SDC) SIGNOFF_SDC_DIR=/opt/signoff \
	    CLOCK_MUX_CELLS="$(CLOCK_MUX_CELLS)" \
	    $(SYNTHESIS) > $(SYNTH_DIR)/synth.log 2>&1 && \
	    grep -E "$(SYNTH_SUMMARY)" $(SYNTH_DIR)/synth.log)

# ----------------------------------------------------------------------------
# Layout through global placement
# ----------------------------------------------------------------------------
FLOOR_INPUTS = $(SYNTH_DIR)/$(TOP).v $(SDC_FILES) $(FLOW_CONFIG) flow/setup.tcl flow/level_sdc.tcl \
               flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl flow/scan.tcl tools/tools.mk

floorplan: synth
	$(call stage,floorplan,$(FLOOR_INPUTS),,$(FLOW_DIR)/floorplan.odb,\
	    mkdir -p $(FLOW_DIR) && \
	    SYNTH_NETLIST=$(SYNTH_DIR)/$(TOP).v FLOW_SDC=constraints/func_w.sdc \
	    $(call layout_run,flow/floorplan.tcl,$(FLOW_DIR)/floorplan.log))

place: floorplan
	$(call stage,place,$(FLOW_DIR)/floorplan.odb $(SDC_FILES) $(FLOW_CONFIG) flow/setup.tcl flow/level_sdc.tcl flow/place.tcl flow/regions.tcl flow/spares.tcl flow/scan.tcl tools/tools.mk,,$(FLOW_DIR)/placed.def,\
	    FLOW_SDC=constraints/func_w.sdc \
	    $(call layout_run,flow/place.tcl,$(FLOW_DIR)/place.log))

timing: $(addprefix timing-,$(MODES))

timing-%: place
	$(call stage,timing-$*,$(FLOW_DIR)/placed.odb $(SDC_FILES) $(FLOW_CONFIG) flow/setup.tcl flow/level_sdc.tcl flow/timing.tcl tools/tools.mk,,$(FLOW_DIR)/timing_$*.rpt,\
	    MODE=$* $(call layout_run,flow/timing.tcl,$(FLOW_DIR)/timing_$*.log) && \
	    grep -E "^worst slack|^tns" $(FLOW_DIR)/timing_$*.log | sed 's/^/$*: /')

# ----------------------------------------------------------------------------
# Clock tree, routing and final views
# ----------------------------------------------------------------------------
FINAL_DIR := $(FLOW_DIR)/final

export LIB_FAST MACRO_LIBS_FAST CORE_CLOCK_PIN CTS_BUF_LIST CTS_CLUSTER_SIZE CTS_TRUNK_LAYERS CTS_ARGS
export CLOCK_MAX_INSERTION CLOCK_MAX_SKEW SOURCE_CLOCK_PORTS SOURCE_CLOCK_BUFFER REPAIR_MODES SETUP_MARGIN HOLD_MARGIN
export GRT_LAYER_ADJUSTMENTS ROUTE_HOLD_MARGIN ANTENNA_DIODE ANTENNA_RATIO_MARGIN RCX_RULES FILL_CELLS

# Settings that the command line can override are part of each stamp.
CTS_SETTINGS   = CTS_ARGS=$(CTS_ARGS) SETUP_MARGIN=$(SETUP_MARGIN) HOLD_MARGIN=$(HOLD_MARGIN)
ROUTE_SETTINGS = GRT_LAYER_ADJUSTMENTS=$(GRT_LAYER_ADJUSTMENTS) ROUTE_HOLD_MARGIN=$(ROUTE_HOLD_MARGIN)

cts: place
	$(call stage,cts,$(FLOW_DIR)/placed.odb $(SDC_FILES) $(FLOW_CONFIG) flow/setup.tcl flow/level_sdc.tcl flow/clock.tcl flow/bist_hold.tcl flow/macro_outputs.tcl tools/tools.mk,$(CTS_SETTINGS),$(FLOW_DIR)/cts.odb,\
	    FLOW_SDC=constraints/func_w.sdc \
	    $(call layout_run,flow/clock.tcl,$(FLOW_DIR)/cts.log) && \
	    grep -E "^clock: " $(FLOW_DIR)/cts.log)

route: cts
	$(call stage,route,$(FLOW_DIR)/cts.odb $(SDC_FILES) $(FLOW_CONFIG) flow/setup.tcl flow/level_sdc.tcl flow/route.tcl flow/bist_hold.tcl flow/macro_outputs.tcl tools/tools.mk,$(ROUTE_SETTINGS),$(FLOW_DIR)/routed.odb,\
	    FLOW_SDC=constraints/func_w.sdc \
	    $(call layout_run,flow/route.tcl,$(FLOW_DIR)/route.log) && \
	    grep -E "^(route|global_route): " $(FLOW_DIR)/route.log)
	$(call stage,routed-timing,$(FLOW_DIR)/routed.def $(FLOW_DIR)/routed.odb $(EXTRACTED_TIMING_FILES),,$(ROUTED_EXTRACTED_DIR)/timing.log,\
	    $(call extracted_timing,routed,$(FLOW_DIR)/routed.def,$(FLOW_DIR)/routed.odb,$(ROUTED_EXTRACTED_DIR)))

# Repairs on the routed database
# Where a level's settings ask for it (ROUTE_REPAIR = 1), the routed
# database is repaired on extracted wires before fill, and the own checks
# read the extraction of the repaired database; the routed one is timed
# beside it.
ROUTED_STAGE          := $(if $(filter 1,$(ROUTE_REPAIR)),repaired,routed)
ROUTED_EXTRACTED_DIR  := $(FLOW_DIR)/$(if $(filter 1,$(ROUTE_REPAIR)),extracted_routed,extracted)
ROUTE_REPAIR_SETTINGS  = ROUTE_SETUP_MARGIN=$(ROUTE_SETUP_MARGIN) ROUTE_FANOUT_BUFFER=$(ROUTE_FANOUT_BUFFER)

.PHONY: route-repair

route-repair: route
	$(call stage,route-repair,$(FLOW_DIR)/routed.odb $(ROUTED_EXTRACTED_DIR)/slow.spef $(ROUTED_EXTRACTED_DIR)/fast.spef $(SDC_FILES) $(FLOW_CONFIG) flow/setup.tcl flow/level_sdc.tcl flow/route_repair.tcl tools/tools.mk,$(ROUTE_REPAIR_SETTINGS),$(FLOW_DIR)/repaired.odb,\
	    FLOW_SDC=constraints/func_w.sdc $(ROUTE_REPAIR_SETTINGS) ROUTED_EXTRACTION_DIR=$(ROUTED_EXTRACTED_DIR) \
	    $(call layout_run,flow/route_repair.tcl,$(FLOW_DIR)/route_repair.log) && \
	    grep -E "^route_repair: " $(FLOW_DIR)/route_repair.log)
	$(call stage,repaired-timing,$(FLOW_DIR)/repaired.def $(FLOW_DIR)/repaired.odb $(EXTRACTED_TIMING_FILES),,$(FLOW_DIR)/extracted/timing.log,\
	    $(call extracted_timing,repaired,$(FLOW_DIR)/repaired.def,$(FLOW_DIR)/repaired.odb,$(FLOW_DIR)/extracted))

# Timing on extracted wires
# Each routed layout, and each ECO layout, is extracted as sign-off extracts
# it, by OpenROAD from its DEF with the technology LEF's cut resistance,
# and timed in every mode at both corners with the capacitance scaled as at
# sign-off. The router's own extractor read 7.6% more capacitance on the
# median net, and the nominal capacitance at the slow corner had left the
# flow's reading 0.26 ns above sign-off's (run 22). The stage reads the
# layout after its own stage has ended and writes no layout.
EXTRACTOR              = openroad -exit -no_init -no_splash -threads $(THREADS)
EXTRACTED_TIMING_FILES = $(SDC_FILES) $(FLOW_CONFIG) flow/setup.tcl flow/level_sdc.tcl flow/extraction.tcl flow/extracted_timing.tcl \
                         flow/macro_outputs.tcl flow/bist_hold.tcl tools/tools.mk

# $(call extracted_timing,STAGE,DEF,ODB,DIR)
extracted_timing = mkdir -p $(4) && \
	EXTRACTION_DEF=$(2) EXTRACTION_DIR=$(4) $(EXTRACTOR) -log $(4)/extraction.log flow/extraction.tcl > /dev/null && \
	grep -q "^extraction: fast corner" $(4)/extraction.log && \
	FLOW_SDC=constraints/func_w.sdc TIMING_DB=$(3) TIMING_STAGE=$(1) EXTRACTION_DIR=$(4) \
	    $(call layout_run,flow/extracted_timing.tcl,$(4)/timing.log) && \
	grep -E "^$(1): " $(4)/timing.log

# The GDS is a stage of its own, so that a change of its fill leaves the
# final database as it is.
final: $(if $(filter 1,$(ROUTE_REPAIR)),route-repair,route)
	$(call stage,final,$(FLOW_DIR)/$(ROUTED_STAGE).odb $(SDC_FILES) $(FLOW_CONFIG) flow/setup.tcl flow/level_sdc.tcl flow/final.tcl tools/tools.mk,ROUTED_STAGE=$(ROUTED_STAGE),$(FINAL_DIR)/$(TOP).odb,\
	    FLOW_SDC=constraints/func_w.sdc ROUTED_STAGE=$(ROUTED_STAGE) \
	    $(call layout_run,flow/final.tcl,$(FLOW_DIR)/final.log))
	$(call stage,gds,$(FINAL_DIR)/$(TOP).def flow/gds.py $(FLOW_CONFIG),,$(FINAL_DIR)/$(TOP).gds,\
	    klayout -zz -r flow/gds.py \
	        -rd def_file=$(FINAL_DIR)/$(TOP).def -rd gds_file=$(FINAL_DIR)/$(TOP).gds \
	        -rd tech_file=$(GDS_TECH) -rd lef_files="$(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)" \
	        -rd cell_gds="$(CELL_GDS)" -rd allow_empty='$(GDS_ALLOW_EMPTY)' \
	        -rd metal_fill_space=$(GDS_METAL_FILL_SPACE) \
	        > $(FLOW_DIR)/gds.log 2>&1 && \
	    grep -E "^gds: " $(FLOW_DIR)/gds.log)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
early: place
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(FLOW_DIR)/placed.def --out $(EARLY_DIR)

check-floorplan: place
	openroad -exit -no_init -no_splash scripts/check_floorplan.tcl

# The check must fail on a floorplan with known faults, on each of them. A
# derivative level may name its own faults and checks.
BAD_CHECKS  ?= north_row pins scan_chains keepouts
FAULTS_FILE ?= tests/cases/floorplan_bad/faults.tcl

check-floorplan-bad: place
	@FLOORPLAN_FAULTS=$(FAULTS_FILE) \
	    openroad -exit -no_init -no_splash scripts/check_floorplan.tcl > $(FLOW_DIR)/check_floorplan_bad.log 2>&1; \
	status=$$?; \
	grep -E "^FAIL" $(FLOW_DIR)/check_floorplan_bad.log; \
	for check in $(BAD_CHECKS); do \
	    grep -qE "^FAIL +$$check " $(FLOW_DIR)/check_floorplan_bad.log || \
	        { echo "check-floorplan-bad: the $$check fault was not found"; exit 1; }; \
	done; \
	test $$status -eq 1 && echo "check-floorplan-bad: every fault was found"

equivalence: place
	$(call stage,equivalence,$(FLOW_DIR)/placed.v $(RTL_FILES) tools/tools.mk tools/remove_ports.py,LANES=$(LANES),$(EQ_DIR)/job.yaml,\
	    $(MAKE) --no-print-directory equivalence-run)

equivalence-run:
	$(equivalence_run)

# The same proof on the routed netlist, which the rule reads in place of
# the placed one.
EQ_FINAL_DIR := $(BUILD)/equivalence_final

equivalence-final: final
	mkdir -p $(EQ_FINAL_DIR)/netlist
	cp $(FINAL_DIR)/$(TOP).v $(EQ_FINAL_DIR)/netlist/placed.v
	$(MAKE) --no-print-directory equivalence-run FLOW_DIR=$(EQ_FINAL_DIR)/netlist EQ_DIR=$(EQ_FINAL_DIR)

picture: place
	mkdir -p runs
	QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1

picture-routed: final
	mkdir -p runs
	PICTURE_STAGE=routed QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash flow/picture.tcl > $(FLOW_DIR)/picture_routed.log 2>&1

signoff-checks:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants

# ----------------------------------------------------------------------------
# Clock checks of the final layout
# ----------------------------------------------------------------------------
CLOCK_CHECK_DIR := $(BUILD)/clock_check
HANDOVER_DIR    := $(BUILD)/handover

export CLOCK_CHECK_DIR HANDOVER_DIR

# Parasitics of the final layout
# The checks that time the final layout read the extraction of the stage
# after routing (after the ECO on an ECO layout), so that they see the
# wires as the flow and sign-off see them. Fill is placed after that stage
# and adds no signal net. Each check names the files that it reads, and
# fails before it starts where one is missing.
EXTRACTED_DIR  := $(FLOW_DIR)/extracted
EXTRACTED_SPEF := $(addprefix $(EXTRACTED_DIR)/,nominal.spef slow.spef fast.spef)

export EXTRACTED_DIR

$(EXTRACTED_SPEF):
	@echo "$@ is missing: the extraction stage after routing or after the ECO writes it"; exit 1

.PHONY: clock-check clock-check-bad clock-check-gated-bad handover handover-bad handover-doc

# Each corner runs in a session of its own.
CLOCK_CORNERS := slow fast

clock-check: $(EXTRACTED_DIR)/slow.spef $(EXTRACTED_DIR)/fast.spef
	@mkdir -p $(CLOCK_CHECK_DIR)
	@status=0; \
	for corner in $(CLOCK_CORNERS); do \
	    log=$(CLOCK_CHECK_DIR)/clock_check_$$corner.log; \
	    CLOCK_CHECK_CORNER=$$corner $(call layout_run,scripts/clock_check.tcl,$$log) || status=1; \
	    grep -E "^(PASS|FAIL) |^clock_check: " $$log; \
	done; \
	exit $$status

# The worst setup paths of func_w at the slow corner, with the units and
# the distance that each crosses
WORST_PATHS_DIR   := $(BUILD)/worst_paths
WORST_PATHS_MODE  := func_w
WORST_PATHS_COUNT := 20

export WORST_PATHS_DIR WORST_PATHS_MODE WORST_PATHS_COUNT

.PHONY: worst-paths

worst-paths: $(EXTRACTED_DIR)/slow.spef
	@mkdir -p $(WORST_PATHS_DIR)
	@$(call layout_run,scripts/worst_paths.tcl,$(WORST_PATHS_DIR)/worst_paths.log) && \
	    column -t -s "$$(printf '\t')" $(WORST_PATHS_DIR)/worst_$(WORST_PATHS_MODE).tsv

# A register at the west end moved 3 mm east, behind the weakest buffer of
# the kit, must break the skew of clk_core in both modes.
CLOCK_FAULT      := u_core/u_pass/u_coef/port_data[0][0]$$_DFF_P_ 3000
CLOCK_FAULT_CELL := sg13g2_buf_1

clock-check-bad:
	@mkdir -p $(CLOCK_CHECK_DIR)/moved
	@CLOCK_CHECK_DIR=$(CLOCK_CHECK_DIR)/moved CLOCK_CHECK_MOVE='$(CLOCK_FAULT)' CLOCK_CHECK_CORNER=slow \
	    CLOCK_CHECK_WEAK_CELL=$(CLOCK_FAULT_CELL) \
	    $(call layout_run,scripts/clock_check.tcl,$(CLOCK_CHECK_DIR)/moved/clock_check.log) && \
	    { echo "clock-check-bad: the moved sink passed"; exit 1; }; \
	log=$(CLOCK_CHECK_DIR)/moved/clock_check.log; \
	grep -E "^FAIL|faulty copy" $$log; \
	for mode in func_w func_n; do \
	    grep -qE "^FAIL $$mode +slow +clk_core +skew" $$log || \
	        { echo "clock-check-bad: no skew failure in $$mode"; exit 1; }; \
	done; \
	echo "clock-check-bad: the moved sink was found"

# A register behind a clock gate, moved and weakened in the same way, must
# break the skew of clk_core in both modes and be reported behind its gate.
# A level with clock gates names it, as CLOCK_FAULT does.
CLOCK_GATED_FAULT ?=

clock-check-gated-bad:
	@test -n '$(CLOCK_GATED_FAULT)' || { echo "clock-check-gated-bad: CLOCK_GATED_FAULT names no sink"; exit 1; }
	@mkdir -p $(CLOCK_CHECK_DIR)/moved_gated
	@CLOCK_CHECK_DIR=$(CLOCK_CHECK_DIR)/moved_gated CLOCK_CHECK_MOVE='$(CLOCK_GATED_FAULT)' CLOCK_CHECK_CORNER=slow \
	    CLOCK_CHECK_WEAK_CELL=$(CLOCK_FAULT_CELL) \
	    $(call layout_run,scripts/clock_check.tcl,$(CLOCK_CHECK_DIR)/moved_gated/clock_check.log) && \
	    { echo "clock-check-gated-bad: the moved sink passed"; exit 1; }; \
	log=$(CLOCK_CHECK_DIR)/moved_gated/clock_check.log; \
	grep -E "^FAIL|faulty copy" $$log; \
	grep -qE "^clock_check: faulty copy, .* is behind gate " $$log || \
	    { echo "clock-check-gated-bad: the moved sink is behind no gate"; exit 1; }; \
	for mode in func_w func_n; do \
	    grep -qE "^FAIL $$mode +slow +clk_core +skew" $$log || \
	        { echo "clock-check-gated-bad: no skew failure in $$mode"; exit 1; }; \
	done; \
	echo "clock-check-gated-bad: the moved gated sink was found"

# The handover bench runs the clock mux and the clock path to the MODE flop,
# cut out of the final netlist, on the delays of the layout at both corners.
# HANDOVER_CUT_ARGS = --bypass-sync cuts a faulty copy whose synchronizers
# are bypassed. On a layout with clock gates in the core, the register
# behind them with the shortest high phase at each corner is found by
# timing, and its clock path is cut out as well and measured as a third
# point. Each corner therefore has a cut-out of its own.
CELL_MODELS         := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                       $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
HANDOVER_BENCH      := tests/handover/pulse_monitor.sv tests/handover/handover_tb.sv
HANDOVER_SELECT     := u_registers/mode
HANDOVER_OFFSETS    := 101
HANDOVER_CUT_ARGS   :=
PULSE_LIMIT         := 3.5
SLOW_PERIOD         := 9.523
HANDOVER_CYCLES     := 6

# The slow corner simulates the late delays and the fast corner the early
# ones.
handover: $(EXTRACTED_DIR)/slow.spef $(EXTRACTED_DIR)/fast.spef
	@mkdir -p $(HANDOVER_DIR)
	@$(call layout_run,scripts/handover.tcl,$(HANDOVER_DIR)/sdf.log) && \
	    grep -E "^handover: (.* gated leaf|no clock gate)" $(HANDOVER_DIR)/sdf.log
	@for pair in slow:max fast:min; do \
	    corner=$${pair%%:*}; delays=$${pair#*:}; \
	    leaf=$$(cat $(HANDOVER_DIR)/gated_leaf_$$corner.txt) || exit 1; \
	    gated=; test -z "$$leaf" || gated='$(call simulation_define,GATED_LEAF)'; \
	    mkdir -p $(HANDOVER_DIR)/$$corner; \
	    python3 scripts/handover.py cut --netlist $(FINAL_DIR)/$(TOP).v --models $(CELL_MODELS) \
	        --select $(HANDOVER_SELECT) --out $(HANDOVER_DIR)/$$corner/cut $(HANDOVER_CUT_ARGS) \
	        $${leaf:+--gated-leaf "$$leaf"} --sdf $(HANDOVER_DIR)/$(TOP)_$$corner.sdf || exit 1; \
	    $(call sdf_simulation,handover_tb,$(HANDOVER_BENCH) $(HANDOVER_DIR)/$$corner/cut.v $(CELL_MODELS) \
	        +offsets=$(HANDOVER_OFFSETS) $$gated,handover_tb.dut,$(HANDOVER_DIR)/$$corner/cut_$$corner.sdf,$$delays,$(HANDOVER_DIR)/sim_$$corner.log) || exit 1; \
	done
	@python3 scripts/handover.py report --pulse-limit $(PULSE_LIMIT) --slow-period $(SLOW_PERIOD) \
	    --handover-cycles $(HANDOVER_CYCLES) --offsets $(HANDOVER_OFFSETS) \
	    --cut $(HANDOVER_DIR)/slow/cut.v --cut $(HANDOVER_DIR)/fast/cut.v --table $(HANDOVER_DIR)/results.rst \
	    $(HANDOVER_DIR)/sim_slow.log $(HANDOVER_DIR)/sim_fast.log

# With the synchronizers bypassed the gates overlap, which must show as
# short low phases of clk_core at both corners.
handover-bad:
	@mkdir -p $(HANDOVER_DIR)
	@$(MAKE) --no-print-directory handover HANDOVER_CUT_ARGS=--bypass-sync \
	    HANDOVER_DIR=$(HANDOVER_DIR)/bypass > $(HANDOVER_DIR)/bypass.log 2>&1 && \
	    { echo "handover-bad: the faulty copy passed"; exit 1; }; \
	grep -E "^FAIL|bypassed" $(HANDOVER_DIR)/bypass.log; \
	for corner in slow fast; do \
	    grep -qE "^FAIL $$corner +mux +shortest low" $(HANDOVER_DIR)/bypass.log || \
	        { echo "handover-bad: no short low phase at the $$corner corner"; exit 1; }; \
	done; \
	echo "handover-bad: the bypassed synchronizers were found"

# The datasheet includes the table of the last run.
handover-doc:
	cp $(HANDOVER_DIR)/results.rst doc/handover_results.rst

# Width of the high phase of clk_core, pin by pin from the source port to
# one register, at both corners on the extraction that the handover bench
# reads: to the clock pin PULSE_LEAF, else to the register behind a clock
# gate with the shortest high phase, as the bench finds it. A report with
# no limit.
PULSE_BUDGET_DIR := $(BUILD)/pulse_budget
PULSE_LEAF       ?=

.PHONY: pulse-budget

pulse-budget: $(EXTRACTED_DIR)/slow.spef $(EXTRACTED_DIR)/fast.spef
	@mkdir -p $(PULSE_BUDGET_DIR)
	@for corner in slow fast; do \
	    PULSE_CORNER=$$corner PULSE_DIR=$(PULSE_BUDGET_DIR) \
	    PULSE_LEAF='$(PULSE_LEAF)' \
	        $(call layout_run,scripts/pulse_budget.tcl,$(PULSE_BUDGET_DIR)/pulse_$$corner.log) && \
	    grep -E "^pulse budget: " $(PULSE_BUDGET_DIR)/pulse_$$corner.log || exit 1; \
	done

# ----------------------------------------------------------------------------
# Gate-level checks of the final netlist
# ----------------------------------------------------------------------------
SCAN_DIR    := $(BUILD)/scan
XCHECK_DIR  := $(BUILD)/xcheck
SRAM_MODELS := $(KIT_REF)/sg13g2_sram/verilog
GATE_MODELS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
               $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
               $(foreach m,$(MACRO_MASTERS),$(SRAM_MODELS)/$(m).v) \
               $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
               $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
GATE_ARGS    = --netlist $(FINAL_DIR)/$(TOP).v --liberty "$(LIB_SLOW) $(MACRO_LIBS_SLOW)" \
               --simulator "$(GATE_SIMULATION)" --models "$(GATE_MODELS)"

.PHONY: scan-shift scan-shift-bad xcheck xcheck-bad xcheck-pin-bad

scan-shift: final
	python3 scripts/scan_shift.py $(GATE_ARGS) --out $(SCAN_DIR)

# Each fault must fail its own row: the swap cuts flops off the chains, and
# the tied reset breaks the shift of chain 3.
SCAN_FAULTS := swap:all reset:3

scan-shift-bad: final
	@mkdir -p $(SCAN_DIR)
	@for pair in $(SCAN_FAULTS); do \
	    fault=$${pair%%:*}; row=$${pair#*:}; \
	    python3 scripts/scan_shift.py $(GATE_ARGS) --break $$fault --out $(SCAN_DIR)/$$fault \
	        > $(SCAN_DIR)/$$fault.log 2>&1 && { echo "scan-shift-bad: the $$fault fault passed"; exit 1; }; \
	    grep -E "faulty copy|FAIL|passed, " $(SCAN_DIR)/$$fault.log; \
	    grep -qE "^$$row .*FAIL" $(SCAN_DIR)/$$fault.log || \
	        { echo "scan-shift-bad: the $$fault fault did not fail row $$row"; exit 1; }; \
	done; \
	echo "scan-shift-bad: every fault was found"

xcheck: final
	python3 scripts/xcheck.py $(GATE_ARGS) --out $(XCHECK_DIR)

xcheck-bad: final
	@mkdir -p $(XCHECK_DIR)
	@python3 scripts/xcheck.py $(GATE_ARGS) --break can_valid --out $(XCHECK_DIR)/can_valid \
	    > $(XCHECK_DIR)/can_valid.log 2>&1 && { echo "xcheck-bad: the fault passed"; exit 1; }; \
	grep -E "faulty copy|FAIL|passed, " $(XCHECK_DIR)/can_valid.log; \
	grep -q "^output can_valid: FAIL" $(XCHECK_DIR)/can_valid.log && echo "xcheck-bad: the fault was found"

# The same with BIST_MEN of HB1's port B driven by a flop without reset
XCHECK_BAD_PIN ?= u_core/u_pass/u_history/u_hb1/u_macro/B_BIST_MEN

xcheck-pin-bad: final
	@mkdir -p $(XCHECK_DIR)
	@python3 scripts/xcheck.py $(GATE_ARGS) --break-pin $(XCHECK_BAD_PIN) --out $(XCHECK_DIR)/pin \
	    > $(XCHECK_DIR)/pin.log 2>&1 && { echo "xcheck-pin-bad: the fault passed"; exit 1; }; \
	grep -E "faulty copy|FAIL|passed, " $(XCHECK_DIR)/pin.log; \
	grep -q "^output bist_men: FAIL port 11 " $(XCHECK_DIR)/pin.log && echo "xcheck-pin-bad: the fault was found"

# ----------------------------------------------------------------------------
# Power and supply drop in shift
# ----------------------------------------------------------------------------
# The bench of the sign-off command cannot shift, because the RTL has no
# chains. The shift of every chain on the final netlist gives the activity
# instead, and the layout tool prices it at the typical corner on the
# nominal extraction. The drop limit is the block's share of the supply.
POWER_SHIFT_DIR      := $(BUILD)/power_shift
POWER_SHIFT_ACTIVITY := $(POWER_SHIFT_DIR)/shift.saif
POWER_SHIFT_SCOPE    := scan_shift_tb/dut
POWER_SHIFT_MAX_MW   ?=
DROP_SHIFT_MAX_PCT   ?= 1
LIB_TYP              := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
MACRO_LIBS_TYP       := $(foreach m,$(MACRO_MASTERS),$(call kit_view,lib/$(m)_typ_1p20V_25C.lib,sg13g2_sram))
SUPPLY_TYP           := 1.20

export POWER_SHIFT_DIR POWER_SHIFT_ACTIVITY POWER_SHIFT_SCOPE POWER_SHIFT_MAX_MW DROP_SHIFT_MAX_PCT
export LIB_TYP MACRO_LIBS_TYP SUPPLY_TYP

.PHONY: power-shift power-shift-activity power-shift-run power-shift-bad

power-shift-activity: final
	python3 scripts/scan_shift.py $(GATE_ARGS) --out $(POWER_SHIFT_DIR)/shift \
	    --activity $(POWER_SHIFT_ACTIVITY) --activity-args "$(GATE_ACTIVITY_ARGS)"

power-shift: power-shift-activity
	@$(MAKE) --no-print-directory power-shift-run

power-shift-run: $(EXTRACTED_DIR)/nominal.spef
	@mkdir -p $(POWER_SHIFT_DIR)
	@log=$(POWER_SHIFT_DIR)/power_shift.log; \
	$(call layout_run,scripts/power_shift.tcl,$$log); status=$$?; \
	grep -E "^(PASS|FAIL) |^power-shift: " $$log; \
	test $$status -eq 0

# A missing activity file and a drop limit below the measured drop must
# each fail.
power-shift-bad:
	@mkdir -p $(POWER_SHIFT_DIR)/bad
	@$(MAKE) --no-print-directory power-shift-run POWER_SHIFT_ACTIVITY=$(POWER_SHIFT_DIR)/bad/none.saif \
	    POWER_SHIFT_DIR=$(POWER_SHIFT_DIR)/bad/missing > $(POWER_SHIFT_DIR)/bad/missing.log 2>&1 && \
	    { echo "power-shift-bad: the run without activity passed"; exit 1; }; \
	grep -qE "no activity file" $(POWER_SHIFT_DIR)/bad/missing/power_shift.log || \
	    { echo "power-shift-bad: no finding on the missing activity"; exit 1; }; \
	$(MAKE) --no-print-directory power-shift-run DROP_SHIFT_MAX_PCT=0.01 POWER_SHIFT_ACTIVITY=$(POWER_SHIFT_ACTIVITY) \
	    POWER_SHIFT_DIR=$(POWER_SHIFT_DIR)/bad/limit > $(POWER_SHIFT_DIR)/bad/limit.log 2>&1 && \
	    { echo "power-shift-bad: the drop over its limit passed"; exit 1; }; \
	grep -E "^FAIL " $(POWER_SHIFT_DIR)/bad/limit.log; \
	for net in VDD VSS; do \
	    grep -qE "^FAIL drop +$$net " $(POWER_SHIFT_DIR)/bad/limit.log || \
	        { echo "power-shift-bad: no drop failure on $$net"; exit 1; }; \
	done; \
	echo "power-shift-bad: both faults were found"

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# The views' SPEF is the final DEF extracted as the timing on extracted wires
# extracts it, so that the views time on the parasitics that sign-off reads.
VIEWS_DIR    := $(BUILD)/views
VIEWS_WORK   := $(VIEWS_DIR)/work
VIEW_CORNERS := slow fast
FINAL_FILES  := $(FINAL_DIR)/$(TOP).odb $(FINAL_DIR)/$(TOP).def $(FINAL_DIR)/$(TOP).gds

export VIEWS_DIR VIEWS_WORK

.PHONY: views views-check views-check-bad

# The views read the final files alone, so the stages run first only where
# one of those is missing.
$(FINAL_FILES) &:
	$(MAKE) --no-print-directory final

views: $(FINAL_FILES)
	@rm -rf $(VIEWS_DIR)
	@mkdir -p $(VIEWS_WORK)
	cp $(FINAL_DIR)/$(TOP).gds $(VIEWS_DIR)/
	@mkdir -p $(VIEWS_WORK)/extracted && \
	    EXTRACTION_DEF=$(FINAL_DIR)/$(TOP).def EXTRACTION_DIR=$(VIEWS_WORK)/extracted \
	    $(EXTRACTOR) -log $(VIEWS_WORK)/extracted/extraction.log flow/extraction.tcl > /dev/null && \
	    grep -E "^extraction: ohms a cut" $(VIEWS_WORK)/extracted/extraction.log && \
	    grep -q "^extraction: fast corner" $(VIEWS_WORK)/extracted/extraction.log
	@VIEW_STEP=layout $(call layout_run,flow/views.tcl,$(VIEWS_WORK)/layout.log) && \
	    grep -E "^views: " $(VIEWS_WORK)/layout.log
	@for mode in $(MODES); do \
	    for corner in $(VIEW_CORNERS); do \
	        VIEW_STEP=model MODE=$$mode CORNER=$$corner \
	            $(call layout_run,flow/views.tcl,$(VIEWS_WORK)/model_$${mode}_$$corner.log) || exit 1; \
	    done; \
	    VIEW_STEP=sdc MODE=$$mode $(call layout_run,flow/views.tcl,$(VIEWS_WORK)/sdc_$$mode.log) && \
	        grep -E "^views: " $(VIEWS_WORK)/sdc_$$mode.log || exit 1; \
	done
	@python3 scripts/views_manifest.py write $(VIEWS_DIR)
	@$(MAKE) --no-print-directory views-check

VIEWS_CHECK_DIR := $(VIEWS_WORK)/check

# TopMetal2 (GDS layer 134) belongs to the chip grid, so the stream must
# hold nothing on it.
CHIP_LAYER := 134

export VIEWS_CHECK_DIR

views-check:
	@mkdir -p $(VIEWS_CHECK_DIR)
	@python3 scripts/views_manifest.py check $(VIEWS_DIR) --same $(TOP).gds=$(FINAL_DIR)/$(TOP).gds
	@python3 scripts/check_gds.py --gds $(VIEWS_DIR)/$(TOP).gds --lef $(VIEWS_DIR)/$(TOP).lef --top $(TOP) \
	    --free-layer $(CHIP_LAYER)
	@for mode in $(MODES); do \
	    log=$(VIEWS_CHECK_DIR)/abstract_$$mode.log; \
	    CHECK_STEP=abstract MODE=$$mode $(call layout_read_back,scripts/check_views.tcl,$$log,^views-check: ); \
	    status=$$?; grep -E "^views-check: " $$log; test $$status -eq 0 || exit 1; \
	    for corner in $(VIEW_CORNERS); do \
	        log=$(VIEWS_CHECK_DIR)/timing_$${mode}_$$corner.log; \
	        CHECK_STEP=timing MODE=$$mode CORNER=$$corner \
	            $(call layout_read_back,scripts/check_views.tcl,$$log,^views-check: ); \
	        status=$$?; grep -E "^views-check: " $$log; test $$status -eq 0 || exit 1; \
	    done; \
	done
	@log=$(VIEWS_CHECK_DIR)/physical.log; \
	CHECK_STEP=physical $(call layout_read_back,scripts/check_views.tcl,$$log,^views-check: ); \
	status=$$?; grep -E "^views-check: " $$log; test $$status -eq 0

# A port name misspelt in the constraints and a pin taken out of the
# abstract must each fail the read-back, on the fault itself.
BAD_PORT := can_valid
BAD_PIN  := rx_valid

views-check-bad:
	@mkdir -p $(VIEWS_CHECK_DIR)/bad
	@sed 's/{$(BAD_PORT)}/{$(BAD_PORT)x}/' $(VIEWS_DIR)/$(TOP)_func_w.sdc > $(VIEWS_CHECK_DIR)/bad/$(TOP)_func_w.sdc
	@sed '/^  PIN $(BAD_PIN)$$/,/^  END $(BAD_PIN)$$/d' $(VIEWS_DIR)/$(TOP).lef > $(VIEWS_CHECK_DIR)/bad/$(TOP).lef
	@log=$(VIEWS_CHECK_DIR)/bad/timing.log; \
	CHECK_SDC=$(VIEWS_CHECK_DIR)/bad/$(TOP)_func_w.sdc CHECK_STEP=timing MODE=func_w CORNER=slow \
	    $(call layout_read_back,scripts/check_views.tcl,$$log,^views-check: ) && \
	    { echo "views-check-bad: the misspelt port passed"; exit 1; }; \
	grep -E "^views-check: FAIL" $$log; \
	grep -qE "$(BAD_PORT)x" $$log || { echo "views-check-bad: no finding on $(BAD_PORT)x"; exit 1; }; \
	log=$(VIEWS_CHECK_DIR)/bad/abstract.log; \
	CHECK_LEF=$(VIEWS_CHECK_DIR)/bad/$(TOP).lef CHECK_STEP=abstract MODE=func_w \
	    $(call layout_read_back,scripts/check_views.tcl,$$log,^views-check: ) && \
	    { echo "views-check-bad: the abstract without $(BAD_PIN) passed"; exit 1; }; \
	grep -E "^views-check: FAIL" $$log; \
	grep -qE "^views-check: FAIL .*$(BAD_PIN)" $$log || { echo "views-check-bad: no finding on $(BAD_PIN)"; exit 1; }; \
	echo "views-check-bad: both faults were found"

# ----------------------------------------------------------------------------
# ECO: CTRL.FREEZE on the routed database of release 1.0
# ----------------------------------------------------------------------------
# The released sources stay as they are. The RTL, model and bench change is
# a patch that is applied to a copy below the build folder, whose design
# description names the copy.
ECO_DIR     := $(BUILD)/eco
ECO_SRC     := $(ECO_DIR)/src
ECO_PATCH   := eco/freeze.patch
ECO_SOURCES := rtl model tb tests design.json

.PHONY: eco-source

eco-source:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_SOURCES) $(ECO_SRC)/
	patch -p1 --batch --forward --no-backup-if-mismatch -d $(ECO_SRC) < $(ECO_PATCH)
	python3 $(ECO_SRC)/model/gen_cases.py --only freeze freeze_start --out $(ECO_SRC)/tests/cases > $(ECO_DIR)/cases.log
	python3 scripts/relocate_design.py --prefix $(ECO_SRC) $(ECO_SRC)/design.json $(ECO_DIR)/design.json

# The patched copy is synthesized as the release was, with the same script
# and settings.
ECO_SYNTH_DIR := $(ECO_DIR)/synth

.PHONY: eco-synth

eco-synth: eco-source
	$(MAKE) --no-print-directory synth DESIGN_JSON=$(ECO_DIR)/design.json \
	    SYNTH_DIR=$(ECO_SYNTH_DIR) STAMP_DIR=$(ECO_DIR)/stamps

# The ECO edits the final database of the release: new cells in free sites,
# none of the release's cells moved, changed nets routed again, fill again.
ECO_FINAL_DIR := $(ECO_DIR)/final
ECO_START     := $(FINAL_DIR)/$(TOP).odb

export ECO_FINAL_DIR ECO_START

.PHONY: eco-layout eco-equivalence

eco-layout: $(FINAL_FILES)
	$(call stage,eco-layout,$(ECO_START) $(SDC_FILES) $(FLOW_CONFIG) flow/setup.tcl flow/level_sdc.tcl flow/eco_freeze.tcl tools/tools.mk,,$(ECO_FINAL_DIR)/$(TOP).odb,\
	    mkdir -p $(ECO_FINAL_DIR) && \
	    FLOW_SDC=constraints/func_w.sdc \
	    $(call layout_run,flow/eco_freeze.tcl,$(ECO_DIR)/eco.log) && \
	    grep -E "^eco: " $(ECO_DIR)/eco.log)
	$(call stage,eco-timing,$(ECO_FINAL_DIR)/$(TOP).def $(ECO_FINAL_DIR)/$(TOP).odb $(EXTRACTED_TIMING_FILES),,$(ECO_DIR)/extracted/timing.log,\
	    $(call extracted_timing,extracted,$(ECO_FINAL_DIR)/$(TOP).def,$(ECO_FINAL_DIR)/$(TOP).odb,$(ECO_DIR)/extracted))
	$(call stage,eco-gds,$(ECO_FINAL_DIR)/$(TOP).def flow/gds.py $(FLOW_CONFIG),,$(ECO_FINAL_DIR)/$(TOP).gds,\
	    klayout -zz -r flow/gds.py \
	        -rd def_file=$(ECO_FINAL_DIR)/$(TOP).def -rd gds_file=$(ECO_FINAL_DIR)/$(TOP).gds \
	        -rd tech_file=$(GDS_TECH) -rd lef_files="$(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)" \
	        -rd cell_gds="$(CELL_GDS)" -rd allow_empty='$(GDS_ALLOW_EMPTY)' \
	        -rd metal_fill_space=$(GDS_METAL_FILL_SPACE) \
	        > $(ECO_DIR)/gds.log 2>&1 && \
	    grep -E "^gds: " $(ECO_DIR)/gds.log)

# The ECO netlist against the patched RTL. Its names are the release's, so
# the hints come from the release's synthesis.
ECO_EQ_DIR := $(ECO_DIR)/equivalence

eco-equivalence: eco-layout eco-source
	mkdir -p $(ECO_EQ_DIR)/netlist
	cp $(ECO_FINAL_DIR)/$(TOP).v $(ECO_EQ_DIR)/netlist/placed.v
	$(MAKE) --no-print-directory equivalence-run DESIGN_JSON=$(ECO_DIR)/design.json \
	    FLOW_DIR=$(ECO_EQ_DIR)/netlist EQ_DIR=$(ECO_EQ_DIR)

# ----------------------------------------------------------------------------
# Two-lane derivative triangulum_two_lane
# ----------------------------------------------------------------------------
# The derivative is the design of release 1.1 with two lanes. Its RTL, model
# and bench are the released sources with the ECO's patch and a patch of
# their own, applied to a copy of their own, so that the derivative can be
# built while the ECO's copy is in use. Its layout settings add to those of
# the block, and every stage runs in a build folder of its own. make
# two-lane-TARGET runs any target of the block on the derivative.
TWO_LANE_DIR    := $(BUILD)/two_lane
TWO_LANE_SRC    := $(TWO_LANE_DIR)/src
TWO_LANE_PATCH  := derivative/two_lane.patch
TWO_LANE_CONFIG := signoff/triangulum_two_lane.toml
TWO_LANE_VARS    = BUILD=$(TWO_LANE_DIR) LANES=2 LEVEL_MK=flow/two_lane.mk \
                   DESIGN_JSON=$(TWO_LANE_DIR)/design.json SYNTH_DIR=$(TWO_LANE_DIR)/synth \
                   SIGNOFF_CONFIG=$(TWO_LANE_CONFIG) \
                   PIN_TABLE_DOC=doc/pins_two_lane.rst PIN_TABLE_TARGET=two-lane-pin-table

.PHONY: two-lane-source two-lane-model two-lane-unit two-lane-signoff-checks

# The bench of the copy reads its cases from tests/cases/two_lane, which the
# patched model writes for two lanes.
two-lane-source:
	rm -rf $(TWO_LANE_SRC)
	mkdir -p $(TWO_LANE_SRC)
	cp -r $(ECO_SOURCES) $(TWO_LANE_SRC)/
	patch -p1 --batch --forward --no-backup-if-mismatch -d $(TWO_LANE_SRC) < $(ECO_PATCH) > $(TWO_LANE_DIR)/patch.log
	patch -p1 --batch --forward --no-backup-if-mismatch -d $(TWO_LANE_SRC) < $(TWO_LANE_PATCH) >> $(TWO_LANE_DIR)/patch.log
	python3 $(TWO_LANE_SRC)/model/gen_cases.py --lanes 2 --out $(TWO_LANE_SRC)/tests/cases/two_lane > $(TWO_LANE_DIR)/cases.log
	python3 scripts/relocate_design.py --prefix $(TWO_LANE_SRC) $(TWO_LANE_SRC)/design.json $(TWO_LANE_DIR)/design.json

# Checks of the patched model, the two-lane cases included
two-lane-model: two-lane-source
	python3 $(TWO_LANE_SRC)/model/test_model.py > $(TWO_LANE_DIR)/model.log 2>&1 || { grep -E "^FAIL" $(TWO_LANE_DIR)/model.log; exit 1; }
	tail -1 $(TWO_LANE_DIR)/model.log

# Unit tests of the pass, the core and the top on the patched copy
two-lane-unit: two-lane-source
	OUT=$(abspath $(TWO_LANE_DIR))/unit/mac_pass sh $(TWO_LANE_SRC)/tests/unit/mac_pass/run.sh > $(TWO_LANE_DIR)/unit_mac_pass.log 2>&1 || \
	    { tail -5 $(TWO_LANE_DIR)/unit_mac_pass.log; exit 1; }
	grep -E "^mac_pass: " $(TWO_LANE_DIR)/unit_mac_pass.log
	mkdir -p $(TWO_LANE_DIR)/unit/core
	$(MAKE) --no-print-directory -C $(TWO_LANE_SRC)/tests/unit/core ROOT=$(CURDIR) \
	    BUILD=$(abspath $(TWO_LANE_DIR))/unit/core lint model verilator
	bash $(TWO_LANE_SRC)/tests/unit/top/run_verilator.sh > $(TWO_LANE_DIR)/unit_top.log 2>&1 || \
	    { tail -5 $(TWO_LANE_DIR)/unit_top.log; exit 1; }
	grep -E "^top: " $(TWO_LANE_DIR)/unit_top.log | tail -1
	grep -E "^crossing: " $(TWO_LANE_DIR)/unit_top.log

# The derivative's patch must still apply, and its bench pass.
two-lane-signoff-checks: two-lane-source
	signoff run $(TWO_LANE_CONFIG) -j $(THREADS) --only lock,design,bench --out $(BUILD)/signoff-two-lane-checks

two-lane-%: two-lane-source
	$(MAKE) --no-print-directory $* $(TWO_LANE_VARS)

# ----------------------------------------------------------------------------
# Gain alarm ECO of the two-lane derivative
# ----------------------------------------------------------------------------
# From release 1.3 the derivative holds gain_alarm while FREEZE has been set
# since the init and fewer than 16 passes in a row have updated since FREEZE
# was last set. The change is a patch over the derivative's sources, applied
# after its two patches to a copy of its own, so that the derivative's copy
# stays as it is.
ALARM_DIR    := $(BUILD)/alarm
ALARM_SRC    := $(ALARM_DIR)/src
ALARM_PATCH  := eco/gain_alarm.patch
ALARM_CONFIG := signoff/triangulum_two_lane_eco_alarm.toml

.PHONY: alarm-source alarm-model alarm-unit alarm-signoff-checks

alarm-source:
	rm -rf $(ALARM_SRC)
	mkdir -p $(ALARM_SRC)
	cp -r $(ECO_SOURCES) $(ALARM_SRC)/
	patch -p1 --batch --forward --no-backup-if-mismatch -d $(ALARM_SRC) < $(ECO_PATCH) > $(ALARM_DIR)/patch.log
	patch -p1 --batch --forward --no-backup-if-mismatch -d $(ALARM_SRC) < $(TWO_LANE_PATCH) >> $(ALARM_DIR)/patch.log
	patch -p1 --batch --forward --no-backup-if-mismatch -d $(ALARM_SRC) < $(ALARM_PATCH) >> $(ALARM_DIR)/patch.log
	python3 $(ALARM_SRC)/model/gen_cases.py --lanes 2 --out $(ALARM_SRC)/tests/cases/two_lane > $(ALARM_DIR)/cases.log
	python3 scripts/relocate_design.py --prefix $(ALARM_SRC) $(ALARM_SRC)/design.json $(ALARM_DIR)/design.json

# Checks of the patched model, the cases of the alarm included
alarm-model: alarm-source
	python3 $(ALARM_SRC)/model/test_model.py > $(ALARM_DIR)/model.log 2>&1 || { grep -E "^FAIL" $(ALARM_DIR)/model.log; exit 1; }
	tail -1 $(ALARM_DIR)/model.log

# Unit tests of the pass, the core and the top, and of FREEZE sampling with
# one and two lanes, on the patched copy
alarm-unit: alarm-source
	OUT=$(abspath $(ALARM_DIR))/unit/mac_pass sh $(ALARM_SRC)/tests/unit/mac_pass/run.sh > $(ALARM_DIR)/unit_mac_pass.log 2>&1 || \
	    { tail -5 $(ALARM_DIR)/unit_mac_pass.log; exit 1; }
	grep -E "^mac_pass: " $(ALARM_DIR)/unit_mac_pass.log
	mkdir -p $(ALARM_DIR)/unit/core
	$(MAKE) --no-print-directory -C $(ALARM_SRC)/tests/unit/core ROOT=$(CURDIR) \
	    BUILD=$(abspath $(ALARM_DIR))/unit/core lint model verilator
	bash $(ALARM_SRC)/tests/unit/top/run_verilator.sh > $(ALARM_DIR)/unit_top.log 2>&1 || \
	    { tail -5 $(ALARM_DIR)/unit_top.log; exit 1; }
	grep -E "^top: " $(ALARM_DIR)/unit_top.log | tail -1
	grep -E "^crossing: " $(ALARM_DIR)/unit_top.log
	for lanes in 1 2; do \
	    $(MAKE) --no-print-directory -C $(ALARM_SRC)/tests/unit/freeze ROOT=$(CURDIR) LANES=$$lanes \
	        BUILD=$(abspath $(ALARM_DIR))/unit/freeze_lanes$$lanes > $(ALARM_DIR)/unit_freeze_lanes$$lanes.log 2>&1 || \
	        { tail -5 $(ALARM_DIR)/unit_freeze_lanes$$lanes.log; exit 1; }; \
	    grep -E "^freeze: " $(ALARM_DIR)/unit_freeze_lanes$$lanes.log | tail -1; \
	done

# The patches must still apply, and the patched bench pass.
alarm-signoff-checks: alarm-source
	signoff run $(ALARM_CONFIG) -j $(THREADS) --only lock,design,bench --out $(BUILD)/signoff-alarm-checks

# ----------------------------------------------------------------------------
# ECO: gain alarm while frozen, on the spare cells of the derivative
# ----------------------------------------------------------------------------
# The change is wired from the spare cells of the derivative's final
# database, on its metal layers alone, and routed again where pins changed.
# Its steps read the derivative's layout settings.
ALARM_FINAL_DIR := $(ALARM_DIR)/final
ALARM_START     := $(TWO_LANE_DIR)/flow/final/$(TOP).odb
ALARM_LEVEL     := LANES=2 LEVEL_MK=flow/two_lane.mk

.PHONY: alarm-synth alarm-layout alarm-layout-run alarm-equivalence

# The patched copy is synthesized as the derivative was, for the sign-off
# command's equivalence with the resynthesized RTL.
alarm-synth: alarm-source
	$(MAKE) --no-print-directory synth $(ALARM_LEVEL) DESIGN_JSON=$(ALARM_DIR)/design.json \
	    SYNTH_DIR=$(ALARM_DIR)/synth STAMP_DIR=$(ALARM_DIR)/stamps

$(ALARM_START):
	$(MAKE) --no-print-directory two-lane-final

alarm-layout: $(ALARM_START)
	$(MAKE) --no-print-directory alarm-layout-run $(ALARM_LEVEL)

alarm-layout-run:
	$(call stage,alarm-layout,$(ALARM_START) $(SDC_FILES) $(FLOW_CONFIG) flow/setup.tcl flow/level_sdc.tcl flow/eco_alarm.tcl tools/tools.mk,,$(ALARM_FINAL_DIR)/$(TOP).odb,\
	    mkdir -p $(ALARM_FINAL_DIR) && \
	    FLOW_DIR=$(ALARM_DIR) ECO_START=$(ALARM_START) ECO_FINAL_DIR=$(ALARM_FINAL_DIR) FLOW_SDC=constraints/func_w.sdc \
	    $(call layout_run,flow/eco_alarm.tcl,$(ALARM_DIR)/eco.log) && \
	    grep -E "^eco: " $(ALARM_DIR)/eco.log)
	$(call stage,alarm-timing,$(ALARM_FINAL_DIR)/$(TOP).def $(ALARM_FINAL_DIR)/$(TOP).odb $(EXTRACTED_TIMING_FILES),,$(ALARM_DIR)/extracted/timing.log,\
	    $(call extracted_timing,extracted,$(ALARM_FINAL_DIR)/$(TOP).def,$(ALARM_FINAL_DIR)/$(TOP).odb,$(ALARM_DIR)/extracted))
	$(call stage,alarm-gds,$(ALARM_FINAL_DIR)/$(TOP).def flow/gds.py $(FLOW_CONFIG),,$(ALARM_FINAL_DIR)/$(TOP).gds,\
	    klayout -zz -r flow/gds.py \
	        -rd def_file=$(ALARM_FINAL_DIR)/$(TOP).def -rd gds_file=$(ALARM_FINAL_DIR)/$(TOP).gds \
	        -rd tech_file=$(GDS_TECH) -rd lef_files="$(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)" \
	        -rd cell_gds="$(CELL_GDS)" -rd allow_empty='$(GDS_ALLOW_EMPTY)' \
	        -rd metal_fill_space=$(GDS_METAL_FILL_SPACE) \
	        > $(ALARM_DIR)/gds.log 2>&1 && \
	    grep -E "^gds: " $(ALARM_DIR)/gds.log)

# The ECO netlist against the patched RTL. Its names are the derivative's,
# so the hints come from the derivative's synthesis.
ALARM_EQ_DIR := $(ALARM_DIR)/equivalence

alarm-equivalence: alarm-layout alarm-source
	mkdir -p $(ALARM_EQ_DIR)/netlist
	cp $(ALARM_FINAL_DIR)/$(TOP).v $(ALARM_EQ_DIR)/netlist/placed.v
	$(MAKE) --no-print-directory equivalence-run $(ALARM_LEVEL) DESIGN_JSON=$(ALARM_DIR)/design.json \
	    SYNTH_DIR=$(TWO_LANE_DIR)/synth FLOW_DIR=$(ALARM_EQ_DIR)/netlist EQ_DIR=$(ALARM_EQ_DIR)

# The ECO layout is judged by the sign-off command under its own
# configuration and its density configuration, and by the own checks. The
# checks read the ECO layout where their folders point below build/alarm,
# the floorplan check beside the derivative's floorplan and with the spares
# that the ECO used.
ALARM_SIGNOFF_DIR     := $(BUILD)/signoff/triangulum_two_lane_eco_alarm
ALARM_DENSITY_CONFIG  := signoff/triangulum_two_lane_eco_alarm_density.toml
ALARM_DENSITY_DIR     := $(BUILD)/signoff/triangulum_two_lane_eco_alarm_density
ALARM_OWN_CHECKS      := check-floorplan scan-shift xcheck clock-check handover worst-paths views
ALARM_CHECK_VARS      := $(ALARM_LEVEL) FLOW_DIR=$(ALARM_DIR) SYNTH_DIR=$(TWO_LANE_DIR)/synth \
                         DESIGN_JSON=$(ALARM_DIR)/design.json SIGNOFF_CONFIG=$(ALARM_CONFIG) \
                         SCAN_DIR=$(ALARM_DIR)/scan XCHECK_DIR=$(ALARM_DIR)/xcheck \
                         CLOCK_CHECK_DIR=$(ALARM_DIR)/clock_check HANDOVER_DIR=$(ALARM_DIR)/handover \
                         WORST_PATHS_DIR=$(ALARM_DIR)/worst_paths VIEWS_DIR=$(ALARM_DIR)/views \
                         SPARE_USED_FILE=$(ALARM_FINAL_DIR)/spares_used.txt

# The spare islands of the ECO layout, with the spares that the ECO used,
# drawn by a Python that has the layout viewer's module
LAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: alarm-picture

alarm-picture: alarm-layout
	$(LAYOUT_PYTHON) scripts/spare_picture.py --def $(ALARM_FINAL_DIR)/$(TOP).def --lef $(SC_LEF) $(MACRO_LEFS) \
	    --used $(ALARM_FINAL_DIR)/spares_used.txt --out runs/two_lane_eco_alarm_spares.png

.PHONY: signoff-alarm alarm-checks

signoff-alarm: alarm-layout alarm-synth
	@failed=0; \
	echo "==== alarm-equivalence"; \
	$(MAKE) --no-print-directory alarm-equivalence || { failed=$$((failed + 1)); echo "==== alarm-equivalence failed"; }; \
	$(call density_start,$(ALARM_DENSITY_CONFIG),$(ALARM_DENSITY_DIR)); \
	$(call in_slot,signoff,$(SIGNOFF_SLOTS),signoff run $(ALARM_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS) --out $(ALARM_SIGNOFF_DIR)) || \
	    failed=$$((failed + 1)); \
	$(MAKE) --no-print-directory alarm-checks || failed=$$((failed + 1)); \
	$(call density_wait,$(ALARM_DENSITY_DIR)); \
	echo "signoff-alarm: $$failed steps failed"; \
	test $$failed -eq 0

alarm-checks: alarm-layout
	@cp $(TWO_LANE_DIR)/flow/floorplan.def $(ALARM_DIR)/floorplan.def
	@failed=0; \
	for check in $(ALARM_OWN_CHECKS); do \
	    echo "==== $$check (gain alarm ECO layout)"; \
	    $(MAKE) --no-print-directory -o final -o place -o $(ALARM_FINAL_DIR)/$(TOP).odb -o $(ALARM_FINAL_DIR)/$(TOP).gds \
	        $$check $(ALARM_CHECK_VARS) || { failed=$$((failed + 1)); echo "==== $$check failed"; }; \
	done; \
	echo "alarm-checks: $$failed steps failed"; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Low-power derivative triangulum_two_lane_lp
# ----------------------------------------------------------------------------
# Release 1.4 has the function of release 1.3 with clock gates in its RTL,
# and is laid out again from synthesis. Its RTL, model and bench are those
# of the alarm ECO with one more patch, applied after the other three to a
# copy of their own. Its layout settings add to those of the two-lane
# derivative, and every stage runs in a build folder of its own. make
# lp-TARGET runs any target of the block on it.
LP_DIR    := $(BUILD)/lp
LP_SRC    := $(LP_DIR)/src
LP_PATCH  := derivative/two_lane_lp.patch
LP_CONFIG := signoff/triangulum_two_lane_lp.toml
LP_VARS    = BUILD=$(LP_DIR) LANES=2 LEVEL_MK="flow/two_lane.mk flow/two_lane_lp.mk" \
             DESIGN_JSON=$(LP_DIR)/design.json SYNTH_DIR=$(LP_DIR)/synth \
             SIGNOFF_CONFIG=$(LP_CONFIG) \
             PIN_TABLE_DOC=doc/pins_two_lane_lp.rst PIN_TABLE_TARGET=lp-pin-table

.PHONY: lp-source lp-model lp-unit lp-signoff-checks lp-lockstep lp-lockstep-run

lp-source:
	rm -rf $(LP_SRC)
	mkdir -p $(LP_SRC)
	cp -r $(ECO_SOURCES) $(LP_SRC)/
	patch -p1 --batch --forward --no-backup-if-mismatch -d $(LP_SRC) < $(ECO_PATCH) > $(LP_DIR)/patch.log
	patch -p1 --batch --forward --no-backup-if-mismatch -d $(LP_SRC) < $(TWO_LANE_PATCH) >> $(LP_DIR)/patch.log
	patch -p1 --batch --forward --no-backup-if-mismatch -d $(LP_SRC) < $(ALARM_PATCH) >> $(LP_DIR)/patch.log
	patch -p1 --batch --forward --no-backup-if-mismatch -d $(LP_SRC) < $(LP_PATCH) >> $(LP_DIR)/patch.log
	python3 $(LP_SRC)/model/gen_cases.py --lanes 2 --out $(LP_SRC)/tests/cases/two_lane > $(LP_DIR)/cases.log
	python3 scripts/relocate_design.py --prefix $(LP_SRC) $(LP_SRC)/design.json $(LP_DIR)/design.json

# Checks of the patched model
lp-model: lp-source
	python3 $(LP_SRC)/model/test_model.py > $(LP_DIR)/model.log 2>&1 || { grep -E "^FAIL" $(LP_DIR)/model.log; exit 1; }
	tail -1 $(LP_DIR)/model.log

# Unit tests of the alarm copy on the patched copy
lp-unit: lp-source
	OUT=$(abspath $(LP_DIR))/unit/mac_pass sh $(LP_SRC)/tests/unit/mac_pass/run.sh > $(LP_DIR)/unit_mac_pass.log 2>&1 || \
	    { tail -5 $(LP_DIR)/unit_mac_pass.log; exit 1; }
	grep -E "^mac_pass: " $(LP_DIR)/unit_mac_pass.log
	mkdir -p $(LP_DIR)/unit/core
	$(MAKE) --no-print-directory -C $(LP_SRC)/tests/unit/core ROOT=$(CURDIR) \
	    BUILD=$(abspath $(LP_DIR))/unit/core lint model verilator
	bash $(LP_SRC)/tests/unit/top/run_verilator.sh > $(LP_DIR)/unit_top.log 2>&1 || \
	    { tail -5 $(LP_DIR)/unit_top.log; exit 1; }
	grep -E "^top: " $(LP_DIR)/unit_top.log | tail -1
	grep -E "^crossing: " $(LP_DIR)/unit_top.log
	for lanes in 1 2; do \
	    $(MAKE) --no-print-directory -C $(LP_SRC)/tests/unit/freeze ROOT=$(CURDIR) LANES=$$lanes \
	        BUILD=$(abspath $(LP_DIR))/unit/freeze_lanes$$lanes > $(LP_DIR)/unit_freeze_lanes$$lanes.log 2>&1 || \
	        { tail -5 $(LP_DIR)/unit_freeze_lanes$$lanes.log; exit 1; }; \
	    grep -E "^freeze: " $(LP_DIR)/unit_freeze_lanes$$lanes.log | tail -1; \
	done

# The four patches must still apply, and the patched bench pass.
lp-signoff-checks: lp-source
	signoff run $(LP_CONFIG) -j $(THREADS) --only lock,design,bench --out $(BUILD)/signoff-lp-checks

# The gated RTL against the alarm copy, cycle by cycle. The alarm copy is
# made again in a folder of its own, so that the run leaves the alarm ECO's
# folders to its own line of make signoff.
LP_REFERENCE_DIR := $(LP_DIR)/reference

lp-lockstep: lp-source
	$(MAKE) --no-print-directory lp-lockstep-run

lp-lockstep-run:
	$(MAKE) --no-print-directory alarm-source ALARM_DIR=$(LP_REFERENCE_DIR)
	python3 tests/lockstep/lockstep.py --lp $(LP_SRC) --reference $(LP_REFERENCE_DIR)/src \
	    --out $(LP_DIR)/lockstep -j $(THREADS) > $(LP_DIR)/lockstep.log 2>&1; \
	status=$$?; grep -vE "^(duty|register) " $(LP_DIR)/lockstep.log; test $$status -eq 0

# Every clock gate of the gated RTL must be closed in the idle cycles that
# the gating plan names, on every run of the bench, and open in the
# workload run for the share of cycles that the plan gives its group. The
# -bad target puts each fault of tests/gating/faults into a copy of its
# own, and each must fail.
LP_GATING_DIR    := $(LP_DIR)/gating_plan
LP_GATING_FAULTS := $(sort $(wildcard tests/gating/faults/*.patch))

.PHONY: lp-gating-plan lp-gating-plan-run lp-gating-plan-bad

lp-gating-plan: lp-source
	$(MAKE) --no-print-directory lp-gating-plan-run

lp-gating-plan-run:
	python3 tests/gating/gating.py --lp $(LP_SRC) --out $(LP_GATING_DIR) -j $(THREADS) \
	    > $(LP_DIR)/gating_plan.log 2>&1; \
	status=$$?; cat $(LP_DIR)/gating_plan.log; test $$status -eq 0

lp-gating-plan-bad: lp-source
	@test -n "$(LP_GATING_FAULTS)" || { echo "lp-gating-plan-bad: no faults in tests/gating/faults"; exit 1; }
	@mkdir -p $(LP_GATING_DIR)-bad
	@failed=0; \
	for fault in $(LP_GATING_FAULTS); do \
	    name=$$(basename $$fault .patch); \
	    log=$(LP_GATING_DIR)-bad/$$name.log; \
	    python3 tests/gating/gating.py --lp $(LP_SRC) --out $(LP_GATING_DIR)-bad/$$name --fault $$fault \
	        -j $(THREADS) > $$log 2>&1; \
	    status=$$?; \
	    if [ $$status -eq 1 ] && grep -q "^  breach " $$log; then \
	        grep -m 1 "^  breach " $$log | sed "s/^  /$$name: /"; \
	    else \
	        echo "lp-gating-plan-bad: the $$name fault was not found, see $$log"; failed=1; \
	    fi; \
	done; \
	test $$failed -eq 0 && echo "lp-gating-plan-bad: every fault was found"

# Register power behind each clock gate of the low-power layout, beside the
# same registers' power in the base and each gate's duty in the lockstep
# run of the workload. It reads the power checks of both layouts, so make
# signoff runs it once both lines have ended.
GATING_DIR        := $(LP_DIR)/gating
GATING_BASE_POWER ?= $(BUILD)/signoff/triangulum_two_lane/power/instances.tsv

.PHONY: lp-gating-power

lp-gating-power:
	@mkdir -p $(GATING_DIR)
	@GATE_SINKS_DB=$(LP_DIR)/flow/final/$(TOP).odb GATE_SINKS_OUT=$(GATING_DIR)/sinks.tsv \
	    $(call layout_run,scripts/gate_sinks.tcl,$(GATING_DIR)/sinks.log)
	python3 scripts/gating_power.py --sinks $(GATING_DIR)/sinks.tsv \
	    --gated $(BUILD)/signoff/triangulum_two_lane_lp/power/instances.tsv --base $(GATING_BASE_POWER) \
	    --duty $(LP_DIR)/lockstep.log --out $(GATING_DIR)/power.tsv
	@column -t -s "$$(printf '\t')" $(GATING_DIR)/power.tsv

# The README picture of the low-power layout, with its units, macros,
# regions and clock gates. It takes the place of the placed picture that
# lp-% would draw under this name.
.PHONY: lp-picture

lp-picture: lp-final
	$(LAYOUT_PYTHON) scripts/layout_picture.py --def $(LP_DIR)/flow/final/$(TOP).def --lef $(SC_LEF) $(MACRO_LEFS) \
	    --out runs/two_lane_lp_layout.png

# The README picture of the memory self-test level, the same drawing with
# the controller and the collars as a unit of their own
.PHONY: mbist-picture

mbist-picture: mbist-final
	$(LAYOUT_PYTHON) scripts/layout_picture.py --def $(MBIST_DIR)/flow/final/$(TOP).def --lef $(SC_LEF) $(MACRO_LEFS) \
	    --out runs/two_lane_lp_mbist_layout.png

lp-%: lp-source
	$(MAKE) --no-print-directory $* $(LP_VARS)

# ----------------------------------------------------------------------------
# Memory self-test derivative triangulum_two_lane_lp_mbist
# ----------------------------------------------------------------------------
# The level adds a memory self-test to release 1.4 and is laid out again
# from synthesis. Its RTL, model and bench are those of release 1.4 with
# one more patch, applied after the other four to a copy of their own. Its
# layout settings add to those of the low-power derivative, and every
# stage runs in a build folder of its own. make mbist-TARGET runs any
# target of the block on it.
MBIST_DIR    := $(BUILD)/mbist
MBIST_SRC    := $(MBIST_DIR)/src
MBIST_PATCH  := derivative/two_lane_lp_mbist.patch
MBIST_CONFIG := signoff/triangulum_two_lane_lp_mbist.toml
MBIST_VARS    = BUILD=$(MBIST_DIR) LANES=2 LEVEL_MK="flow/two_lane.mk flow/two_lane_lp.mk flow/two_lane_lp_mbist.mk" \
                DESIGN_JSON=$(MBIST_DIR)/design.json SYNTH_DIR=$(MBIST_DIR)/synth \
                SIGNOFF_CONFIG=$(MBIST_CONFIG) \
                PIN_TABLE_DOC=doc/pins_two_lane_lp_mbist.rst PIN_TABLE_TARGET=mbist-pin-table

.PHONY: mbist-source

mbist-source:
	rm -rf $(MBIST_SRC)
	mkdir -p $(MBIST_SRC)
	cp -r $(ECO_SOURCES) $(MBIST_SRC)/
	patch -p1 --batch --forward --no-backup-if-mismatch -d $(MBIST_SRC) < $(ECO_PATCH) > $(MBIST_DIR)/patch.log
	patch -p1 --batch --forward --no-backup-if-mismatch -d $(MBIST_SRC) < $(TWO_LANE_PATCH) >> $(MBIST_DIR)/patch.log
	patch -p1 --batch --forward --no-backup-if-mismatch -d $(MBIST_SRC) < $(ALARM_PATCH) >> $(MBIST_DIR)/patch.log
	patch -p1 --batch --forward --no-backup-if-mismatch -d $(MBIST_SRC) < $(LP_PATCH) >> $(MBIST_DIR)/patch.log
	patch -p1 --batch --forward --no-backup-if-mismatch -d $(MBIST_SRC) < $(MBIST_PATCH) >> $(MBIST_DIR)/patch.log
	python3 $(MBIST_SRC)/model/gen_cases.py --lanes 2 --out $(MBIST_SRC)/tests/cases/two_lane > $(MBIST_DIR)/cases.log
	python3 scripts/relocate_design.py --prefix $(MBIST_SRC) $(MBIST_SRC)/design.json $(MBIST_DIR)/design.json

.PHONY: mbist-model mbist-unit mbist-signoff-checks mbist-lockstep mbist-lockstep-run

# Checks of the patched model and of its self-test model
mbist-model: mbist-source
	python3 $(MBIST_SRC)/model/test_model.py > $(MBIST_DIR)/model.log 2>&1 || { grep -E "^FAIL" $(MBIST_DIR)/model.log; exit 1; }
	tail -1 $(MBIST_DIR)/model.log
	python3 $(MBIST_SRC)/model/test_mbist_model.py > $(MBIST_DIR)/mbist_model.log 2>&1 || \
	    { grep -E "^FAIL" $(MBIST_DIR)/mbist_model.log; exit 1; }
	tail -1 $(MBIST_DIR)/mbist_model.log

# Faults planted in the simulated arrays of the macros, each of which the
# self-test must report at its port, address and element; the -bad target
# gives the harness wrong expectations, which it must all reject. The
# -mutants target puts each patch of tests/mbist/mutants into a copy of its
# own, and the harness must fail on every copy.
MBIST_MUTANTS_DIR := $(MBIST_DIR)/mutants
MBIST_MUTANTS     := $(sort $(wildcard tests/mbist/mutants/*.patch))

.PHONY: mbist-faults mbist-faults-bad mbist-faults-mutants

mbist-faults: mbist-source
	python3 tests/mbist/mbist_faults.py --src $(MBIST_SRC) --out $(MBIST_DIR)/faults -j $(THREADS)

mbist-faults-bad: mbist-source
	python3 tests/mbist/mbist_faults.py --src $(MBIST_SRC) --out $(MBIST_DIR)/faults-bad -j $(THREADS) --bad

mbist-faults-mutants: mbist-source
	@test -n "$(MBIST_MUTANTS)" || { echo "mbist-faults-mutants: no patches in tests/mbist/mutants"; exit 1; }
	@rm -rf $(MBIST_MUTANTS_DIR)
	@mkdir -p $(MBIST_MUTANTS_DIR)
	@failed=0; \
	for mutant in $(MBIST_MUTANTS); do \
	    name=$$(basename $$mutant .patch); \
	    copy=$(MBIST_MUTANTS_DIR)/$$name/src; \
	    log=$(MBIST_MUTANTS_DIR)/$$name.log; \
	    mkdir -p $$copy; \
	    cp -r $(MBIST_SRC)/. $$copy/; \
	    if ! patch -p1 --batch --forward --no-backup-if-mismatch -d $$copy < $$mutant > $$log 2>&1; then \
	        echo "mbist-faults-mutants: $$name does not apply, see $$log"; failed=1; continue; \
	    fi; \
	    python3 tests/mbist/mbist_faults.py --src $$copy --out $(MBIST_MUTANTS_DIR)/$$name/faults \
	        -j $(THREADS) >> $$log 2>&1; \
	    status=$$?; \
	    if [ $$status -eq 1 ] && grep -qE "^[0-9]+ passed, [1-9][0-9]* failed$$" $$log; then \
	        awk -v name=$$name '/ FAIL / && !failing { failing = $$1; getline; sub(/^ +/, ""); problem = $$0 } \
	            /^[0-9]+ passed, / { count = $$3 " of " ($$1 + $$3) } \
	            END { print name ": " count " cases fail, first " failing ": " problem }' $$log; \
	    else \
	        echo "mbist-faults-mutants: the $$name mutant was not found, see $$log"; failed=1; \
	    fi; \
	done; \
	test $$failed -eq 0 && echo "mbist-faults-mutants: every mutant was found"

# Unit tests of the alarm copy on the patched copy
mbist-unit: mbist-source
	OUT=$(abspath $(MBIST_DIR))/unit/mac_pass sh $(MBIST_SRC)/tests/unit/mac_pass/run.sh > $(MBIST_DIR)/unit_mac_pass.log 2>&1 || \
	    { tail -5 $(MBIST_DIR)/unit_mac_pass.log; exit 1; }
	grep -E "^mac_pass: " $(MBIST_DIR)/unit_mac_pass.log
	mkdir -p $(MBIST_DIR)/unit/core
	$(MAKE) --no-print-directory -C $(MBIST_SRC)/tests/unit/core ROOT=$(CURDIR) \
	    BUILD=$(abspath $(MBIST_DIR))/unit/core lint model verilator
	bash $(MBIST_SRC)/tests/unit/top/run_verilator.sh > $(MBIST_DIR)/unit_top.log 2>&1 || \
	    { tail -5 $(MBIST_DIR)/unit_top.log; exit 1; }
	grep -E "^top: " $(MBIST_DIR)/unit_top.log | tail -1
	grep -E "^crossing: " $(MBIST_DIR)/unit_top.log
	for lanes in 1 2; do \
	    $(MAKE) --no-print-directory -C $(MBIST_SRC)/tests/unit/freeze ROOT=$(CURDIR) LANES=$$lanes \
	        BUILD=$(abspath $(MBIST_DIR))/unit/freeze_lanes$$lanes > $(MBIST_DIR)/unit_freeze_lanes$$lanes.log 2>&1 || \
	        { tail -5 $(MBIST_DIR)/unit_freeze_lanes$$lanes.log; exit 1; }; \
	    grep -E "^freeze: " $(MBIST_DIR)/unit_freeze_lanes$$lanes.log | tail -1; \
	done

# The five patches must still apply, and the patched bench pass.
mbist-signoff-checks: mbist-source
	signoff run $(MBIST_CONFIG) -j $(THREADS) --only lock,design,bench --out $(BUILD)/signoff-mbist-checks

# The self-test level against release 1.4, cycle by cycle, with the test
# idle. The runs of the level's bench are taken without their self-test
# cases (MBIST_LOCKSTEP_ARGS), so that no ring access reaches 0x09 to 0x0B,
# and every output must be equal. Release 1.4's copy is made again in a
# folder of its own, so that the run leaves the low-power line's folders
# alone.
MBIST_REFERENCE_DIR  := $(MBIST_DIR)/reference
MBIST_LOCKSTEP_ARGS  ?= --drop-plusarg +mbist=

mbist-lockstep: mbist-source
	$(MAKE) --no-print-directory mbist-lockstep-run

mbist-lockstep-run:
	$(MAKE) --no-print-directory lp-source LP_DIR=$(MBIST_REFERENCE_DIR)
	python3 tests/lockstep/lockstep.py --lp $(MBIST_SRC) --reference $(MBIST_REFERENCE_DIR)/src \
	    $(MBIST_LOCKSTEP_ARGS) --out $(MBIST_DIR)/lockstep -j $(THREADS) > $(MBIST_DIR)/lockstep.log 2>&1; \
	status=$$?; grep -vE "^(duty|register) " $(MBIST_DIR)/lockstep.log; test $$status -eq 0

# The gating plan of release 1.4 with a group for the test logic's gate,
# whose capture groups also open while a test runs (tests/mbist,
# gating_plan.toml). The -bad target puts each fault of tests/gating/faults
# into a copy of its own, and each must fail.
MBIST_GATING_DIR := $(MBIST_DIR)/gating_plan
MBIST_GATING_PLAN := tests/mbist/gating_plan.toml

.PHONY: mbist-gating-plan mbist-gating-plan-run mbist-gating-plan-bad

mbist-gating-plan: mbist-source
	$(MAKE) --no-print-directory mbist-gating-plan-run

mbist-gating-plan-run:
	python3 tests/gating/gating.py --lp $(MBIST_SRC) --plan $(MBIST_GATING_PLAN) --out $(MBIST_GATING_DIR) -j $(THREADS) \
	    > $(MBIST_DIR)/gating_plan.log 2>&1; \
	status=$$?; cat $(MBIST_DIR)/gating_plan.log; test $$status -eq 0

mbist-gating-plan-bad: mbist-source
	@test -n "$(LP_GATING_FAULTS)" || { echo "mbist-gating-plan-bad: no faults in tests/gating/faults"; exit 1; }
	@mkdir -p $(MBIST_GATING_DIR)-bad
	@failed=0; \
	for fault in $(LP_GATING_FAULTS); do \
	    name=$$(basename $$fault .patch); \
	    log=$(MBIST_GATING_DIR)-bad/$$name.log; \
	    python3 tests/gating/gating.py --lp $(MBIST_SRC) --plan $(MBIST_GATING_PLAN) --out $(MBIST_GATING_DIR)-bad/$$name \
	        --fault $$fault -j $(THREADS) > $$log 2>&1; \
	    status=$$?; \
	    if [ $$status -eq 1 ] && grep -q "^  breach " $$log; then \
	        grep -m 1 "^  breach " $$log | sed "s/^  /$$name: /"; \
	    else \
	        echo "mbist-gating-plan-bad: the $$name fault was not found, see $$log"; failed=1; \
	    fi; \
	done; \
	test $$failed -eq 0 && echo "mbist-gating-plan-bad: every fault was found"

mbist-%: mbist-source
	$(MAKE) --no-print-directory $* $(MBIST_VARS)

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# Release 1.0 is built to GDS and judged by the sign-off command and the
# project's own checks. The ECO of release 1.1 is then made on its final
# database and judged in the same way under its own configuration, and the
# hand-off views are written from the ECO layout (those of release 1.0 in
# build/views, those of the ECO in build/eco/views). The kit's density rules
# and extra rules are judged on each filled GDS under a configuration of
# their own. Each step runs, and the target fails if any of them failed.
# SIGNOFF_ARGS=--record writes the runs' figures to runs/signoff.csv, which
# later runs are compared with.
# The density configurations run the kit's whole deck, so each starts in
# the background once its GDS stands and is waited for at the end of its
# level. Given two threads, the sign-off command ran the extra rules as one
# deck on one core, which took 2 h 19 min on the layout of release 1.0 in
# run 19; given three or more, it runs them in six parts side by side
# (extra0 to extra5 in its drc folder), so each density run has three.
# $(call density_start,CONFIG,DIR) and $(call density_wait,DIR)
DENSITY_THREADS := 3
density_start = mkdir -p $(dir $(2)); \
	( $(call in_slot,density,$(DENSITY_SLOTS),signoff run $(1) -j $(DENSITY_THREADS) --only drc --out $(2)) ) \
	    > $(2).log 2>&1 & density_pid=$$!
density_wait  = wait $$density_pid; density_status=$$?; \
	echo "==== density"; cat $(1).log; \
	test $$density_status -eq 0 || failed=$$((failed + 1))

# Slots for the long runs
# A full sign-off run takes up to about 20 GB, so no more than two go at
# once over the three lines of make signoff, and no more than two density
# runs. A run takes the first free slot of its kind, a lock file below
# build/slots, and waits while none is free. The locks order the runs and
# judge nothing. flock exits 75 where the lock is held.
# $(call in_slot,KIND,COUNT,COMMAND)
SLOT_DIR       := build/slots
SIGNOFF_SLOTS  := 2
DENSITY_SLOTS  := 2
SLOT_POLL      ?= 20
in_slot = mkdir -p $(SLOT_DIR); \
	while :; do \
	    for slot in $(shell seq $(2)); do \
	        flock -n -E 75 $(SLOT_DIR)/$(1)$$slot.lock $(3); slot_status=$$?; \
	        test $$slot_status -eq 75 || break 2; \
	    done; \
	    sleep $(SLOT_POLL); \
	done; \
	test $$slot_status -eq 0

SIGNOFF_DIR     := $(BUILD)/signoff/triangulum
ECO_SIGNOFF_DIR := $(BUILD)/signoff/triangulum_eco_freeze
ECO_CONFIG      := signoff/triangulum_eco_freeze.toml
# Power in mode N has a configuration of its own, run for power and drop.
ECO_POWER_N_CONFIG := signoff/triangulum_eco_freeze_power_n.toml
ECO_POWER_N_DIR    := $(BUILD)/signoff/triangulum_eco_freeze_power_n
# The kit's density rules are judged on each filled GDS by a configuration
# of its own, run for drc alone; the block's configurations judge the rest.
DENSITY_CONFIG     := signoff/triangulum_density.toml
DENSITY_DIR        := $(BUILD)/signoff/triangulum_density
ECO_DENSITY_CONFIG := signoff/triangulum_eco_freeze_density.toml
ECO_DENSITY_DIR    := $(BUILD)/signoff/triangulum_eco_freeze_density
SIGNOFF_ARGS    ?=
OWN_CHECKS      := check-floorplan equivalence equivalence-final scan-shift xcheck clock-check handover worst-paths views
ECO_OWN_CHECKS  := check-floorplan scan-shift xcheck clock-check handover worst-paths views

# The own checks read the ECO layout where their folders point below
# build/eco. The release stages are taken as built, so that no check starts
# them again on the ECO's folders. The floorplan check reads the ECO layout
# before fill, beside the release floorplan from which its start
# utilization is taken.
ECO_CHECK_VARS := FLOW_DIR=$(ECO_DIR) SCAN_DIR=$(ECO_DIR)/scan XCHECK_DIR=$(ECO_DIR)/xcheck \
                  CLOCK_CHECK_DIR=$(ECO_DIR)/clock_check HANDOVER_DIR=$(ECO_DIR)/handover \
                  WORST_PATHS_DIR=$(ECO_DIR)/worst_paths VIEWS_DIR=$(ECO_DIR)/views

.PHONY: signoff signoff-release signoff-eco signoff-two-lane signoff-lp eco-checks eco-signoff-checks eco-unit

# Schedule
# Four lines share no file, so they run side by side: release 1.0 and then
# its ECO, the derivative's base with its alarm ECO beside it once the
# base's final database stands, the low-power derivative, and the memory
# self-test level, which starts once the low-power layout stands, so that
# no more than three layout flows run at once. Their logs are printed at
# the end. The density run of release 1.0 starts once its GDS stands and is
# waited for after the ECO of release 1.1.
# On 15 cores and 47 GB the flows take the first half hour at four threads
# each. Memory binds before the cores: run 23 peaked at 44.6 GiB, when two
# full sign-off runs (up to 20 GB each), two density runs (about 10 GB
# each) and the flows met. The slots below keep those counts with six
# layouts: no more than two full sign-off runs and two density runs at
# once, each taking the first free slot. The six full runs need about 80
# min of the two slots. The six density runs, 48 to 78 min each at three
# threads in runs 23 and 27, are the longest chain, three pairs from the
# first GDS on. Run 27 took 3 h 18 min with a peak of 45.4 GiB. The target
# ends only after every run, density runs included, has ended.
signoff:
	@mkdir -p $(BUILD)
	@failed=0; \
	( status=0; \
	  $(MAKE) --no-print-directory lp-final || exit 1; \
	  $(MAKE) --no-print-directory signoff-mbist > $(BUILD)/signoff_mbist.log 2>&1 & mbist=$$!; \
	  $(MAKE) --no-print-directory signoff-lp || status=$$((status + 1)); \
	  wait $$mbist || status=$$((status + 1)); \
	  echo "==== memory self-test level"; \
	  cat $(BUILD)/signoff_mbist.log; \
	  exit $$status ) > $(BUILD)/signoff_lp.log 2>&1 & \
	lp=$$!; \
	( status=0; \
	  $(MAKE) --no-print-directory two-lane-final || exit 1; \
	  $(MAKE) --no-print-directory signoff-alarm > $(BUILD)/signoff_alarm.log 2>&1 & alarm=$$!; \
	  $(MAKE) --no-print-directory signoff-two-lane || status=$$((status + 1)); \
	  wait $$alarm || status=$$((status + 1)); \
	  echo "==== gain alarm ECO of the derivative"; \
	  cat $(BUILD)/signoff_alarm.log; \
	  exit $$status ) > $(BUILD)/signoff_two_lane.log 2>&1 & \
	two_lane=$$!; \
	$(MAKE) --no-print-directory final || failed=$$((failed + 1)); \
	$(call density_start,$(DENSITY_CONFIG),$(DENSITY_DIR)); \
	$(MAKE) --no-print-directory signoff-release RELEASE_DENSITY=apart || failed=$$((failed + 1)); \
	$(MAKE) --no-print-directory signoff-eco || failed=$$((failed + 1)); \
	$(call density_wait,$(DENSITY_DIR)); \
	wait $$two_lane; failed=$$((failed + $$?)); \
	wait $$lp || failed=$$((failed + 1)); \
	echo "==== two-lane derivative"; \
	cat $(BUILD)/signoff_two_lane.log; \
	echo "==== low-power derivative"; \
	cat $(BUILD)/signoff_lp.log; \
	echo "==== register power by clock gate"; \
	$(MAKE) --no-print-directory lp-gating-power || failed=$$((failed + 1)); \
	echo "signoff: $$failed steps failed over the 6 layouts"; \
	test $$failed -eq 0

# RELEASE_DENSITY=apart leaves the density run of release 1.0 to the
# caller: make signoff starts it beside this target and waits for it after
# the ECO, so that the ECO does not wait for the kit's whole deck.
RELEASE_DENSITY ?= here

signoff-release: final
	@failed=0; \
	$(if $(filter here,$(RELEASE_DENSITY)),$(call density_start,$(DENSITY_CONFIG),$(DENSITY_DIR));) \
	$(call in_slot,signoff,$(SIGNOFF_SLOTS),signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS) --out $(SIGNOFF_DIR)) || \
	    failed=$$((failed + 1)); \
	for check in $(OWN_CHECKS); do \
	    echo "==== $$check"; \
	    $(MAKE) --no-print-directory $$check || { failed=$$((failed + 1)); echo "==== $$check failed"; }; \
	done; \
	$(if $(filter here,$(RELEASE_DENSITY)),$(call density_wait,$(DENSITY_DIR));) \
	echo "signoff-release: $$failed steps failed"; \
	test $$failed -eq 0

signoff-eco: eco-layout eco-synth
	@failed=0; \
	$(call density_start,$(ECO_DENSITY_CONFIG),$(ECO_DENSITY_DIR)); \
	echo "==== eco-equivalence"; \
	$(MAKE) --no-print-directory eco-equivalence || { failed=$$((failed + 1)); echo "==== eco-equivalence failed"; }; \
	$(call in_slot,signoff,$(SIGNOFF_SLOTS),signoff run $(ECO_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS) --out $(ECO_SIGNOFF_DIR)) || \
	    failed=$$((failed + 1)); \
	echo "==== power in mode N"; \
	signoff run $(ECO_POWER_N_CONFIG) -j $(THREADS) --only power,ir --out $(ECO_POWER_N_DIR) || failed=$$((failed + 1)); \
	$(MAKE) --no-print-directory eco-checks || failed=$$((failed + 1)); \
	$(call density_wait,$(ECO_DENSITY_DIR)); \
	echo "signoff-eco: $$failed steps failed"; \
	test $$failed -eq 0

eco-checks: eco-layout
	@cp $(FLOW_DIR)/floorplan.def $(ECO_DIR)/floorplan.def
	@failed=0; \
	for check in $(ECO_OWN_CHECKS); do \
	    echo "==== $$check (ECO layout)"; \
	    $(MAKE) --no-print-directory -o final -o place -o $(ECO_FINAL_DIR)/$(TOP).odb -o $(ECO_FINAL_DIR)/$(TOP).gds \
	        $$check $(ECO_CHECK_VARS) || { failed=$$((failed + 1)); echo "==== $$check failed"; }; \
	done; \
	echo "eco-checks: $$failed steps failed"; \
	test $$failed -eq 0

# The derivative is built from synthesis to GDS in its own folder and judged
# under its own configuration, its density configuration and its power
# configurations of modes N and shift, and by the own checks on its layout.
# The checks run on the source copy that the build made, since a new copy
# would take the files away from the density run in the background.
TWO_LANE_SIGNOFF_DIR        := $(BUILD)/signoff/triangulum_two_lane
TWO_LANE_DENSITY_CONFIG     := signoff/triangulum_two_lane_density.toml
TWO_LANE_DENSITY_DIR        := $(BUILD)/signoff/triangulum_two_lane_density
TWO_LANE_POWER_N_CONFIG     := signoff/triangulum_two_lane_power_n.toml
TWO_LANE_POWER_N_DIR        := $(BUILD)/signoff/triangulum_two_lane_power_n
TWO_LANE_POWER_SHIFT_CONFIG := signoff/triangulum_two_lane_power_shift.toml
TWO_LANE_POWER_SHIFT_DIR    := $(BUILD)/signoff/triangulum_two_lane_power_shift
TWO_LANE_OWN_CHECKS         := $(OWN_CHECKS) power-shift

signoff-two-lane: two-lane-final
	@failed=0; \
	$(call density_start,$(TWO_LANE_DENSITY_CONFIG),$(TWO_LANE_DENSITY_DIR)); \
	$(call in_slot,signoff,$(SIGNOFF_SLOTS),signoff run $(TWO_LANE_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS) --out $(TWO_LANE_SIGNOFF_DIR)) || \
	    failed=$$((failed + 1)); \
	echo "==== power in mode N"; \
	signoff run $(TWO_LANE_POWER_N_CONFIG) -j $(THREADS) --only power,ir --out $(TWO_LANE_POWER_N_DIR) || failed=$$((failed + 1)); \
	echo "==== power in mode shift"; \
	signoff run $(TWO_LANE_POWER_SHIFT_CONFIG) -j $(THREADS) --only power,ir --out $(TWO_LANE_POWER_SHIFT_DIR) || failed=$$((failed + 1)); \
	for check in $(TWO_LANE_OWN_CHECKS); do \
	    echo "==== $$check (two-lane derivative)"; \
	    $(MAKE) --no-print-directory $$check $(TWO_LANE_VARS) || { failed=$$((failed + 1)); echo "==== $$check failed"; }; \
	done; \
	$(call density_wait,$(TWO_LANE_DENSITY_DIR)); \
	echo "signoff-two-lane: $$failed steps failed"; \
	test $$failed -eq 0

# The low-power derivative is built from synthesis to GDS in its own folder
# and judged as the two-lane derivative is, under its own configurations.
# Its own checks run with its settings directly and not through lp-TARGET,
# which would make the source copy again under the runs in the background.
LP_SIGNOFF_DIR        := $(BUILD)/signoff/triangulum_two_lane_lp
LP_DENSITY_CONFIG     := signoff/triangulum_two_lane_lp_density.toml
LP_DENSITY_DIR        := $(BUILD)/signoff/triangulum_two_lane_lp_density
LP_POWER_N_CONFIG     := signoff/triangulum_two_lane_lp_power_n.toml
LP_POWER_N_DIR        := $(BUILD)/signoff/triangulum_two_lane_lp_power_n
LP_POWER_SHIFT_CONFIG := signoff/triangulum_two_lane_lp_power_shift.toml
LP_POWER_SHIFT_DIR    := $(BUILD)/signoff/triangulum_two_lane_lp_power_shift
LP_OWN_CHECKS         := $(OWN_CHECKS) power-shift

signoff-lp: lp-final
	@failed=0; \
	$(call density_start,$(LP_DENSITY_CONFIG),$(LP_DENSITY_DIR)); \
	$(call in_slot,signoff,$(SIGNOFF_SLOTS),signoff run $(LP_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS) --out $(LP_SIGNOFF_DIR)) || \
	    failed=$$((failed + 1)); \
	echo "==== power in mode N"; \
	signoff run $(LP_POWER_N_CONFIG) -j $(THREADS) --only power,ir --out $(LP_POWER_N_DIR) || failed=$$((failed + 1)); \
	echo "==== power in mode shift"; \
	signoff run $(LP_POWER_SHIFT_CONFIG) -j $(THREADS) --only power,ir --out $(LP_POWER_SHIFT_DIR) || failed=$$((failed + 1)); \
	echo "==== lockstep against release 1.3"; \
	$(MAKE) --no-print-directory lp-lockstep-run || failed=$$((failed + 1)); \
	for check in $(LP_OWN_CHECKS); do \
	    echo "==== $$check (low-power derivative)"; \
	    $(MAKE) --no-print-directory $$check $(LP_VARS) || { failed=$$((failed + 1)); echo "==== $$check failed"; }; \
	done; \
	$(call density_wait,$(LP_DENSITY_DIR)); \
	echo "signoff-lp: $$failed steps failed"; \
	test $$failed -eq 0

# The memory self-test level is built from synthesis to GDS in its own
# folder and judged as the low-power derivative is, under its own
# configurations, with power also measured over a whole self-test, and by
# its own tests of the self-test: the lockstep run against release 1.4, the
# gating plan and the planted faults.
MBIST_SIGNOFF_DIR        := $(BUILD)/signoff/triangulum_two_lane_lp_mbist
MBIST_DENSITY_CONFIG     := signoff/triangulum_two_lane_lp_mbist_density.toml
MBIST_DENSITY_DIR        := $(BUILD)/signoff/triangulum_two_lane_lp_mbist_density
MBIST_POWER_N_CONFIG     := signoff/triangulum_two_lane_lp_mbist_power_n.toml
MBIST_POWER_N_DIR        := $(BUILD)/signoff/triangulum_two_lane_lp_mbist_power_n
MBIST_POWER_SHIFT_CONFIG := signoff/triangulum_two_lane_lp_mbist_power_shift.toml
MBIST_POWER_SHIFT_DIR    := $(BUILD)/signoff/triangulum_two_lane_lp_mbist_power_shift
MBIST_POWER_TEST_CONFIG  := signoff/triangulum_two_lane_lp_mbist_power_test.toml
MBIST_POWER_TEST_DIR     := $(BUILD)/signoff/triangulum_two_lane_lp_mbist_power_test
MBIST_OWN_CHECKS         := $(OWN_CHECKS) power-shift

.PHONY: signoff-mbist

signoff-mbist: mbist-final
	@failed=0; \
	$(call density_start,$(MBIST_DENSITY_CONFIG),$(MBIST_DENSITY_DIR)); \
	$(call in_slot,signoff,$(SIGNOFF_SLOTS),signoff run $(MBIST_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS) --out $(MBIST_SIGNOFF_DIR)) || \
	    failed=$$((failed + 1)); \
	echo "==== power in mode N"; \
	signoff run $(MBIST_POWER_N_CONFIG) -j $(THREADS) --only power,ir --out $(MBIST_POWER_N_DIR) || failed=$$((failed + 1)); \
	echo "==== power in mode shift"; \
	signoff run $(MBIST_POWER_SHIFT_CONFIG) -j $(THREADS) --only power,ir --out $(MBIST_POWER_SHIFT_DIR) || failed=$$((failed + 1)); \
	echo "==== power during a self-test"; \
	signoff run $(MBIST_POWER_TEST_CONFIG) -j $(THREADS) --only power,ir --out $(MBIST_POWER_TEST_DIR) || failed=$$((failed + 1)); \
	echo "==== lockstep against release 1.4"; \
	$(MAKE) --no-print-directory mbist-lockstep-run || failed=$$((failed + 1)); \
	echo "==== gating plan"; \
	$(MAKE) --no-print-directory mbist-gating-plan-run || failed=$$((failed + 1)); \
	echo "==== planted faults"; \
	python3 tests/mbist/mbist_faults.py --src $(MBIST_SRC) --out $(MBIST_DIR)/faults -j $(THREADS) || failed=$$((failed + 1)); \
	for check in $(MBIST_OWN_CHECKS); do \
	    echo "==== $$check (memory self-test level)"; \
	    $(MAKE) --no-print-directory $$check $(MBIST_VARS) || { failed=$$((failed + 1)); echo "==== $$check failed"; }; \
	done; \
	$(call density_wait,$(MBIST_DENSITY_DIR)); \
	echo "signoff-mbist: $$failed steps failed"; \
	test $$failed -eq 0

# Digests of the final files of the six layouts, each GDS without its
# dates, to compare a rebuild with an earlier run. A missing file fails.
DIGEST_DIRS := $(FINAL_DIR) $(ECO_FINAL_DIR) $(TWO_LANE_DIR)/flow/final $(ALARM_FINAL_DIR) $(LP_DIR)/flow/final \
               $(MBIST_DIR)/flow/final

.PHONY: layout-digests

layout-digests:
	python3 scripts/layout_digest.py $(foreach dir,$(DIGEST_DIRS),$(addprefix $(dir)/$(TOP).,def v odb gds)) \
	    > $(BUILD)/layout_digests.txt
	cat $(BUILD)/layout_digests.txt

# ----------------------------------------------------------------------------
# Documents
# ----------------------------------------------------------------------------
# The header of the pin table names the layout that it was read from, so set
# PIN_TABLE_SOURCE to the run and commit of the final DEF.
PIN_TABLE_SOURCE ?= run 6 (layout of commit 5af70ab)

.PHONY: pin-table

PIN_TABLE_DOC    ?= doc/pins.rst
PIN_TABLE_TARGET ?= pin-table

pin-table: $(FINAL_DIR)/$(TOP).def
	python3 scripts/pin_table.py --def $< --netlist $(FINAL_DIR)/$(TOP).v \
	    --source "$(PIN_TABLE_SOURCE)" --target $(PIN_TABLE_TARGET) --out $(BUILD)/pins.rst
	cp $(BUILD)/pins.rst $(PIN_TABLE_DOC)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# The block with its ECO, the derivative with its ECO, the low-power
# derivative and the memory self-test level share no build folder, so their
# steps run in four groups side by side.
CI_BLOCK_STEPS      := signoff-checks unit-top eco-signoff-checks eco-unit synth floorplan place timing equivalence \
                       early check-floorplan check-floorplan-bad
CI_DERIVATIVE_STEPS := two-lane-signoff-checks two-lane-unit two-lane-model two-lane-synth two-lane-place \
                       two-lane-timing two-lane-early two-lane-check-floorplan two-lane-check-floorplan-bad \
                       alarm-signoff-checks alarm-unit
CI_LP_STEPS         := lp-signoff-checks lp-unit lp-lockstep lp-gating-plan lp-gating-plan-bad lp-synth lp-place \
                       lp-early lp-check-floorplan lp-check-floorplan-bad lp-equivalence
CI_MBIST_STEPS      := mbist-signoff-checks mbist-unit mbist-model mbist-lockstep mbist-gating-plan mbist-faults \
                       mbist-faults-bad mbist-faults-mutants mbist-synth mbist-place mbist-early \
                       mbist-check-floorplan mbist-check-floorplan-bad mbist-equivalence

# The ECO's patch must still apply, and the patched bench pass.
eco-signoff-checks: eco-source
	signoff run $(ECO_CONFIG) -j $(THREADS) --only lock,design,bench --out $(BUILD)/signoff-eco-checks

# Unit test of the top with a stub core: ring, register file, resets and
# the clock handover
.PHONY: unit-top

unit-top:
	@mkdir -p $(BUILD)
	bash tests/unit/top/run_verilator.sh > $(BUILD)/unit_top.log 2>&1 || \
	    { tail -5 $(BUILD)/unit_top.log; exit 1; }
	grep -E "^top: " $(BUILD)/unit_top.log | tail -1
	grep -E "^crossing: " $(BUILD)/unit_top.log

# Unit tests of FREEZE sampling at the pass start, on the patched core, and
# of the patched top
eco-unit: eco-source
	$(MAKE) --no-print-directory -C $(ECO_SRC)/tests/unit/freeze ROOT=$(CURDIR)
	bash $(ECO_SRC)/tests/unit/top/run_verilator.sh > $(ECO_DIR)/unit_top.log 2>&1 || \
	    { tail -5 $(ECO_DIR)/unit_top.log; exit 1; }
	grep -E "^top: " $(ECO_DIR)/unit_top.log | tail -1
	grep -E "^crossing: " $(ECO_DIR)/unit_top.log

# Each group stops at its first failure and ends with its count line.
CI_STEPS ?=

ci-group:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    echo "==== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "==== $$step failed"; break; fi; \
	done; \
	echo "ci-group: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci:
	@mkdir -p $(BUILD)
	@$(MAKE) --no-print-directory ci-group CI_STEPS="$(CI_DERIVATIVE_STEPS)" > $(BUILD)/ci_derivative.log 2>&1 & \
	derivative=$$!; \
	$(MAKE) --no-print-directory ci-group CI_STEPS="$(CI_LP_STEPS)" > $(BUILD)/ci_lp.log 2>&1 & \
	lp=$$!; \
	$(MAKE) --no-print-directory ci-group CI_STEPS="$(CI_MBIST_STEPS)" > $(BUILD)/ci_mbist.log 2>&1 & \
	mbist=$$!; \
	$(MAKE) --no-print-directory ci-group CI_STEPS="$(CI_BLOCK_STEPS)"; block=$$?; \
	wait $$derivative; derivative_status=$$?; \
	wait $$lp; lp_status=$$?; \
	wait $$mbist; mbist_status=$$?; \
	echo "==== derivative"; \
	cat $(BUILD)/ci_derivative.log; \
	echo "==== lp"; \
	cat $(BUILD)/ci_lp.log; \
	echo "==== mbist"; \
	cat $(BUILD)/ci_mbist.log; \
	echo "ci: block $$( [ $$block -eq 0 ] && echo passed || echo failed ), derivative $$( [ $$derivative_status -eq 0 ] && echo passed || echo failed ), lp $$( [ $$lp_status -eq 0 ] && echo passed || echo failed ), mbist $$( [ $$mbist_status -eq 0 ] && echo passed || echo failed )"; \
	test $$block -eq 0 -a $$derivative_status -eq 0 -a $$lp_status -eq 0 -a $$mbist_status -eq 0

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR) $(EQ_DIR) $(STAMP_DIR) $(EARLY_DIR)
