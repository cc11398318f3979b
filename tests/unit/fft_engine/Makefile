# ============================================================================
# Makefile - transform engine unit test
# ============================================================================
ROOT    := $(abspath ../../..)
BUILD   := $(ROOT)/build/fft_engine
VECTORS := $(BUILD)/vectors
CASES   ?= 40
SEED    ?= 1

SOURCES := $(addprefix $(ROOT)/rtl/, \
             triangulum_pkg.sv \
             fft_address.sv \
             twiddle_rom.sv \
             bfp_scaler.sv \
             fft_butterfly.sv \
             complex_multiplier.sv \
             fft_engine.sv) \
           $(CURDIR)/fft_engine_tb.sv

.PHONY: all vectors icarus verilator clean

all: icarus verilator

vectors:
	python3 gen_vectors.py --out $(VECTORS) --cases $(CASES) --seed $(SEED)

icarus: vectors
	mkdir -p $(BUILD)/icarus
	iverilog -g2012 -o $(BUILD)/icarus/fft_engine_tb.vvp -s fft_engine_tb $(SOURCES)
	vvp -n $(BUILD)/icarus/fft_engine_tb.vvp +vectors=$(VECTORS)

verilator: vectors
	verilator --binary --timing -j 4 -Wno-fatal --top-module fft_engine_tb \
	  --Mdir $(BUILD)/verilator -o fft_engine_tb $(SOURCES)
	$(BUILD)/verilator/fft_engine_tb +verilator+error+limit+20 +vectors=$(VECTORS)

clean:
	rm -rf $(BUILD)/icarus $(BUILD)/verilator $(VECTORS)
