# ============================================================================
# Makefile - core unit test: lint, queue model, simulation
# ============================================================================
ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/core
SRAM  := $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
LANES ?= 2
SEED  ?= 1

include $(ROOT)/tools/tools.mk

MACROS := $(SRAM)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
          $(SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
          $(SRAM)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
          $(SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
OWN    := sample_queue estimate_prefetch sample_path working_banks block_sequencer triangulum_core

.PHONY: all lint model sim verilator

all: lint model sim verilator

# Warnings of the engine and the pass are their own; only this unit's files must be clean
lint:
	@for lanes in 2 1; do \
	  verilator --lint-only -Wall -Wno-fatal -DFUNCTIONAL -GLANES=$$lanes --top-module triangulum_core \
	    lint.vlt -F rtl.f $(addprefix -v ,$(MACROS)) 2>&1 | grep '^%' | \
	    grep -E '/rtl/($(subst $(eval) ,|,$(OWN)))\.sv' && exit 1; \
	  true; \
	done; \
	echo "lint: LANES 2 and 1 clean"

model:
	python3 queue_depth.py

sim:
	mkdir -p $(BUILD)/sim
	cd $(BUILD)/sim && $(SIMULATION) -F $(CURDIR)/core.f -DFUNCTIONAL $(MACROS) --top tb_core \
	  -G LANES=$(LANES) --threads $(THREADS)

verilator:
	verilator --binary --timing --assert -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
	  -GLANES=$(LANES) --top-module tb_core --Mdir $(BUILD)/verilator -o tb_core -F core.f $(MACROS)
	$(BUILD)/verilator/tb_core +verilator+seed+$(SEED)
