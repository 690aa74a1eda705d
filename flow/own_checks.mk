# Scan shift and unknown-after-reset simulations, included by the Makefile

OWN_DIR ?= $(BUILD)/own
OWN_THREADS ?= 3

# Scan shift through every chain of the final netlist
# SCAN_DEPENDS can be emptied to check a netlist made elsewhere.
SCAN_NETLIST ?= $(FINAL).v
SCAN_CHAINS ?= $(LAYOUT_DIR)/6_cts_scan_chains.txt
SCAN_DEPENDS ?= $(FINAL).odb

$(STAMPS)/scan_shift: $(SCAN_DEPENDS) FORCE
	$(call stamp,$(SCAN_NETLIST) $(SCAN_CHAINS) tests/own/scan_shift_tb.sv tb/models/fakeram_256x128.v \
		tb/models/fakeram7_64x256.v scripts/check_scan_shift.py scripts/make_cell_models.py tools/tools.mk,)

$(OWN_DIR)/scan_shift/passed: $(STAMPS)/scan_shift
	$(call scan_shift_check,$(OWN_DIR)/scan_shift,$(SCAN_NETLIST),$(SCAN_CHAINS))
	touch $@

# No unknown control output after reset, on the RTL
RESET_X_RTL ?= $(RTL_FILES)

$(STAMPS)/reset_x: $(RELEASE_SOURCE_READY) FORCE
	$(call stamp,$(RESET_X_RTL) $(wildcard tb/models/*.v) tests/own/reset_x_tb.sv tools/tools.mk,)

$(OWN_DIR)/reset_x/passed: $(STAMPS)/reset_x
	$(call reset_x_simulation,$(OWN_DIR)/reset_x,$(RESET_X_RTL))
	touch $@

.PHONY: scan-shift reset-x own-checks
scan-shift: $(OWN_DIR)/scan_shift/passed
reset-x: $(OWN_DIR)/reset_x/passed
own-checks: scan-shift reset-x
