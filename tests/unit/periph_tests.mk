# Unit benches of the row packer and of the APB registers with the crossings
# make -C tests/unit -f periph_tests.mk BUILD=DIR [periph | periph-verilator | periph-four-state]

ROOT := $(abspath ../..)
BUILD ?= $(ROOT)/build/unit
SEED ?= 1

# The four-state simulator comes from the tool settings
-include $(ROOT)/tools/tools.mk

PACKER_RTL := \
	$(ROOT)/rtl/mtb_row_packer.v \
	$(ROOT)/rtl/mtb_block_buffer.v \
	$(ROOT)/rtl/mtb_sram_256x128.v
PACKER_BENCH := $(ROOT)/tb/models/fakeram_256x128.v $(ROOT)/tests/unit/periph_packer_tb.sv

APB_RTL := \
	$(ROOT)/rtl/mtb_apb_regs.v \
	$(ROOT)/rtl/mtb_cdc.v \
	$(ROOT)/rtl/mtb_sync.v \
	$(ROOT)/rtl/mtb_reset_sync.v
APB_BENCH := $(ROOT)/tests/unit/periph_apb_tb.sv

VERILATOR_FLAGS := --binary --timing -j 2 -Wno-fatal -Wno-WIDTH -Wno-INITIALDLY

.PHONY: periph periph-verilator periph-four-state

periph: periph-verilator periph-four-state

periph-verilator:
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) --top-module periph_packer_tb --Mdir $(BUILD)/periph_packer \
		$(PACKER_RTL) $(PACKER_BENCH)
	$(BUILD)/periph_packer/Vperiph_packer_tb +verilator+seed+$(SEED)
	verilator $(VERILATOR_FLAGS) --top-module periph_apb_tb --Mdir $(BUILD)/periph_apb \
		$(APB_RTL) $(APB_BENCH)
	$(BUILD)/periph_apb/Vperiph_apb_tb +verilator+seed+$(SEED)

periph-four-state: periph-four-state-packer periph-four-state-apb

.PHONY: periph-four-state-packer periph-four-state-apb

periph-four-state-packer: BENCH_FILES = $(PACKER_BENCH)
periph-four-state-packer: RTL_FILES = $(PACKER_RTL)
periph-four-state-packer: BENCH_INCLUDES =
periph-four-state-packer: BENCH_TOP = periph_packer_tb
periph-four-state-packer:
	$(if $(value simulate),,$(error periph-four-state: no simulate macro in tools/tools.mk))
	mkdir -p $(BUILD)/periph_packer_four_state
	cd $(BUILD)/periph_packer_four_state && $(call simulate,,$(SEED))

periph-four-state-apb: BENCH_FILES = $(APB_BENCH)
periph-four-state-apb: RTL_FILES = $(APB_RTL)
periph-four-state-apb: BENCH_INCLUDES =
periph-four-state-apb: BENCH_TOP = periph_apb_tb
periph-four-state-apb:
	$(if $(value simulate),,$(error periph-four-state: no simulate macro in tools/tools.mk))
	mkdir -p $(BUILD)/periph_apb_four_state
	cd $(BUILD)/periph_apb_four_state && $(call simulate,,$(SEED))
