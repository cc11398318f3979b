# ============================================================================
# tools.mk - command lines of the team tools
# ============================================================================
# The Makefile names steps, and this file names the tools that run them:
# gatesyn (synthesis), laypnr (placement and routing), poppy (simulation) and
# eqcheck (equivalence).

TOOLS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
THREADS   ?= 4
SEED      ?= 1

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
SYNTHESIS = gatesyn $(TOOLS_DIR)/synth.tcl

# The log line that sums up a synthesis run (cells, registers, area, slack)
SYNTH_SUMMARY = FLOW-040

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# A run fails where its log shows a constraint that matches nothing.
LAYOUT    = laypnr -exit -no_init -no_splash -threads $(THREADS)
LOG_CHECK = $(TOOLS_DIR)/log_check.sh

# The tree builder spends skew on timing unless it is bounded.
CTS_ARGS  ?= -max_skew 0.3

# $(call layout_run,SCRIPT,LOG)
layout_run = $(LAYOUT) -log $(2) $(1) > /dev/null && $(LOG_CHECK) $(2)

# A read-back passes only where the run ends well and every line of its log
# is known to be harmless: the banner, the notes of files read and written,
# of LEF contents and of run times, the note that a netlist is linked from
# Liberty alone, the note on a model pin without timing (which the view check
# lists by itself), and the lines of the check itself, which OWN matches.
# Output pins on no net (the unused spares of release 1.3) are judged by the
# view check by name, so STA-0106, which names no pin, is not accepted.
# The bound on the macros' BIST_EN pins of the self-test level ends its
# paths there, which STA-3441 reports; the pins have no arc, so no path
# passes them in any case.
LAYOUT_HARMLESS = ^generated-by: laypnr |^(read|wrote) .* generated-by: |^\[INFO (ODB-0227|LPN-0001)\] |^\[WARNING (LPN-0068|STA-9716)\]|^\[WARNING STA-3441\] [^ ]+ line [0-9]+, set_max_delay: paths end at .[^ ]*/[AB]_BIST_EN. and [0-9]+ more, and all others are cut there\.$$

# $(call layout_read_back,SCRIPT,LOG,OWN)
layout_read_back = $(LAYOUT) -log $(2) $(1) > /dev/null; status=$$?; \
    test -s $(2) || status=1; \
    if grep -vE '$(LAYOUT_HARMLESS)|$(3)' $(2); then \
        echo "$(2): the lines above are not known to be harmless"; status=1; \
    fi; \
    test $$status -eq 0

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
SIMULATION = poppy sim --seed $(SEED)

# Gate-level runs with delays from SDF. Time runs in steps of 1 ps, since
# the kit's cell models are written at 10 ps. Timing-check violations are
# listed beside the log (.tchk). Two lines are added to the log for the
# checks: how much of the SDF was annotated, and how many timing checks
# were violated.
# $(call sdf_simulation,TOP,FILES,SCOPE,SDF,min|max,LOG)
sdf_simulation = $(SIMULATION) --threads $(THREADS) --build-threads $(THREADS) \
    --timescale-override 1ns/1ps --top $(1) \
    -sdf $(5):$(3)=$(4) -tchk_report $(basename $(6)).tchk $(2) > $(6) 2>&1 && \
    sed -nE \
        -e 's/^\[sdf\] .*cells ([0-9]+)\/([0-9]+) matched.*IOPATH ([0-9]+) \(([0-9]+) applied\).*INTERCONNECT\/PORT ([0-9]+) \(([0-9]+) applied.*/delays: \1 of \2 cells, \4 of \3 paths, \6 of \5 wires annotated/p' \
        -e 's/^\[tchk\] .*: ([0-9]+) violation.*/timing checks: \1 violations/p' \
        $(6) > $(6).sum && cat $(6).sum >> $(6) && rm $(6).sum

# A macro that a bench tests with `ifdef
# $(call simulation_define,NAME)
simulation_define = -D$(1)

# A netlist runs in four states from X on the kit's cell models, without
# their specify blocks, and on the macros' functional models.
GATE_SIMULATION = $(SIMULATION) -nospecify -DFUNCTIONAL --threads $(THREADS) --build-threads $(THREADS)

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# The reference is the RTL as read, the candidate the last netlist of the
# flow. Scan is held off, and the scan outputs, which the RTL ties low, are
# taken off both. The checker refuses paths through a link and inputs in its
# own folder, so it runs in the real folder with the inputs below it.
define equivalence_run
	rm -rf $(EQ_DIR)/in
	mkdir -p $(EQ_DIR)/in
	gatesyn ref --top $(TOP) --threads $(THREADS) -G LANES=$(LANES) \
	    $(foreach lib,$(LIB_SLOW) $(MACRO_LIBS_SLOW),--lib $(lib)) \
	    --remove-port scan_out -o $(EQ_DIR)/in/ref.v \
	    --findings $(EQ_DIR)/in/ref.findings $(RTL_FILES) > $(EQ_DIR)/ref.log 2>&1
	python3 $(TOOLS_DIR)/remove_ports.py $(FLOW_DIR)/placed.v $(EQ_DIR)/in/net.v scan_out
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/ref.v', 'in/ref.v.boxes']" \
	    "  - ['in/net.v', 'in/ref.v.boxes']" \
	    "verilog_design1_top: '$(TOP)'" \
	    "verilog_design2_top: '$(TOP)'" \
	    "liberty_files: [$(subst $(space),$(comma) ,$(strip $(LIB_SLOW) $(MACRO_LIBS_SLOW)))]" \
	    "mode: replace" \
	    "golden_x: free" \
	    "coarse_cells: true" \
	    "clock: [clk_w, clk_n, scan_clk, clk_ring]" \
	    "control_rule: off" \
	    "constants: {scan_en: 0}" \
	    "hints: ['in/stages']" \
	    "threads: $(THREADS)" \
	    "budget_wall_s: 1500" \
	    "report_json: report.json" \
	    > $(EQ_DIR)/job.yaml
	cd "$$(realpath $(EQ_DIR))" && eqcheck --config job.yaml > eqcheck.log 2>&1; \
	    status=$$?; tail -5 eqcheck.log; exit $$status
endef

space := $(empty) $(empty)
comma := ,
