# Unit bench of the compression loop and the context file

ROOT := $(abspath ../..)
BUILD ?= $(ROOT)/build/unit
SEED ?= 1

# The four-state simulator comes from the tool settings
-include $(ROOT)/tools/tools.mk

LOOP_SOURCES := \
	$(ROOT)/rtl/mtb_compress_loop.v \
	$(ROOT)/rtl/mtb_ctx_file.v \
	$(ROOT)/rtl/mtb_clock_gate.v \
	$(ROOT)/tb/models/ICGx2_ASAP7_75t_L.v \
	$(ROOT)/tests/unit/loop_tb.sv

LOOP_CASES := $(BUILD)/loop_cases

.PHONY: loop loop-verilator loop-four-state

loop: loop-verilator loop-four-state

$(LOOP_CASES)/loop_counts.hex: $(ROOT)/tests/unit/loop_cases.py
	python3 $< $(LOOP_CASES)

loop-verilator: $(LOOP_CASES)/loop_counts.hex
	verilator --binary --timing -j 2 -Wno-fatal --top-module loop_tb \
		--Mdir $(BUILD)/loop_verilator $(LOOP_SOURCES)
	$(BUILD)/loop_verilator/Vloop_tb +cases=$(LOOP_CASES) +verilator+seed+$(SEED)

# Four-state run through the simulate macro of the tool settings
loop-four-state: BENCH_FILES = $(ROOT)/tb/models/ICGx2_ASAP7_75t_L.v $(ROOT)/tests/unit/loop_tb.sv
loop-four-state: RTL_FILES = $(ROOT)/rtl/mtb_compress_loop.v $(ROOT)/rtl/mtb_ctx_file.v $(ROOT)/rtl/mtb_clock_gate.v
loop-four-state: BENCH_INCLUDES =
loop-four-state: BENCH_TOP = loop_tb
loop-four-state: $(LOOP_CASES)/loop_counts.hex
	$(if $(value simulate),,$(error loop-four-state: no simulate macro in tools/tools.mk))
	mkdir -p $(BUILD)/loop_four_state
	cd $(BUILD)/loop_four_state && $(call simulate,+cases=$(LOOP_CASES),$(SEED))
