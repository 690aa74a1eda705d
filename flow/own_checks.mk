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

# Core reset and packer error in a batch with held or spread rows
# The testbench cuts only batches without held or spread rows, so each run cuts one by
# force once the rows are there (tests/own/scheduler_clear_force.sv), and the monitor
# bound into the scheduler checks that the clear leaves every register idle and that
# nothing of the cut batch issues after it. It fails a run whose clear met no such row.
SCHEDULER_CLEAR_HELD := +test=shape +seed=1 +tall_log2=7 +matrices=8 +m6=6 +c6=40 +m7=6 +c7=40 +shape_name=held1
SCHEDULER_CLEAR_SPREAD := +test=shape +seed=1 +tall_log2=8 +matrices=8 +m0=8 +c0=256 +m1=8 +c1=256 +m2=8 +c2=256 \
	+m3=8 +c3=256 +m4=8 +c4=256 +m5=8 +c5=16 +m6=6 +c6=256 +m7=6 +c7=256 +shape_name=x5
SCHEDULER_CLEAR_DIR := $(BUILD)/scheduler_clear

scheduler-clear: private RTL_FILES := $(SOURCE_FILES)
scheduler-clear: private override BENCH_FILES += tests/own/scheduler_clear_monitor.sv tests/own/scheduler_clear_force.sv
scheduler-clear:
	mkdir -p $(SCHEDULER_CLEAR_DIR)
	for clear in core_reset packer_error; do \
		for rows in held spread; do \
			shape="$(SCHEDULER_CLEAR_HELD)"; test $$rows = held || shape="$(SCHEDULER_CLEAR_SPREAD)"; \
			log=$(SCHEDULER_CLEAR_DIR)/$${clear}_$$rows.log; \
			$(call simulate,$$shape +clear_case=$$clear +clear_rows=$$rows +force_clear=$$clear +force_rows=$$rows $(BENCH_PERIOD)) \
				> $$log 2>&1 || { tail -20 $$log; exit 1; }; \
			grep -h '^scheduler_clear: .* rows .*, cleared' $$log; \
		done; \
	done
.PHONY: scheduler-clear

# Memory clock gates and the level queue write data in functional mode
# A monitor bound into each bank wrapper counts the bank's clock edges against its enabled
# cycles, and one bound into the level queue checks the write data outside writes. Both
# are invisible to the testbench, which sees only the function.
CLOCK_GATE_RUNS := "+test=kat +seed=12" "+test=workload +seed=1"
CLOCK_GATE_DIR := $(BUILD)/clock_gate

clock-gate-check: private RTL_FILES := $(SOURCE_FILES)
clock-gate-check: private override BENCH_FILES += tests/own/clock_gate_monitor.sv
clock-gate-check:
	mkdir -p $(CLOCK_GATE_DIR)
	for run in $(CLOCK_GATE_RUNS); do \
		log=$(CLOCK_GATE_DIR)/$$(echo $$run | tr -c 'a-z0-9\n' '_').log; \
		$(call simulate,$$run $(BENCH_PERIOD)) > $$log 2>&1 || { grep -h -E 'ERROR|FAIL' $$log | head -20; exit 1; }; \
		grep -h -E '^(clock_gate|queue_data):' $$log; \
	done
.PHONY: clock-gate-check
