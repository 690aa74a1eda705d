# Release 1.7, release 1.6's design with three repairs, laid out anew, included by the Makefile

# The tree holds release 1.5. Release 1.7's RTL, testbench, tests and model are release
# 1.6's patch and then eco/release_1_7.patch applied to a copy of rtl/, tb/, tests/ and
# model/. The copy is laid out anew by release 1.5's flow, spare stage included, at
# release 1.5's outline, pins, macros, power grid and clock entry.
PATCH_1_6 := eco/cycles_sat.patch
PATCH_1_7 := eco/release_1_7.patch
REL17_DIR ?= $(BUILD)/rel17
REL17_SOURCE := $(REL17_DIR)/source
REL17_RTL := $(addprefix $(REL17_SOURCE)/,$(SOURCE_FILES))
REL17_THREADS ?= 4

$(REL17_DIR)/stamps/source: FORCE
	$(call stamp,$(PATCH_1_6) $(PATCH_1_7) $(shell git ls-files rtl tb tests model),)

$(REL17_SOURCE)/applied: $(REL17_DIR)/stamps/source
	rm -rf $(REL17_SOURCE)
	mkdir -p $(REL17_SOURCE)
	cp -r rtl tb tests model $(REL17_SOURCE)/
	for patch in $(PATCH_1_6) $(PATCH_1_7); do patch -p1 --forward --batch -d $(REL17_SOURCE) < $$patch; done
	touch $@

# Design description of the copy: the tree's, with the copy's sources, bench and model
$(REL17_DIR)/design.json: $(REL17_SOURCE)/applied design.json
	python3 -c 'import json, sys; \
		source = sys.argv[2]; design = json.load(open("design.json")); \
		design["files"] = [source + "/" + name for name in design["files"]]; \
		bench = design["bench"]; \
		bench.update({key: [source + "/" + name for name in bench[key]] for key in ("files", "inc", "data")}); \
		design["model"] = source + "/" + design["model"]; \
		json.dump(design, open(sys.argv[1], "w"), indent=2)' $@ $(REL17_SOURCE)

# Release 1.5's settings on the copy
REL17_BENCH_FILES = $(REL17_SOURCE)/tb/caribou_mtb_tb.sv $(wildcard tb/models/*.v)
REL17_ARGS = --no-print-directory -f $(firstword $(MAKEFILE_LIST)) BUILD=$(REL17_DIR) REL17_DIR=$(REL17_DIR) \
	THREADS=$(REL17_THREADS) RTL_FILES="$(REL17_RTL)" RELEASE_SOURCE_READY=$(REL17_SOURCE)/applied \
	HANDOFF_FINAL=$(REL17_DIR)/layout/final SDC_FUNC=$(REL14_SDC_FUNC) SYNTH_CLOCK_GATING=$(REL13_CLOCK_GATING) \
	SYNTH_EFFORT=$(REL14_SYNTH_EFFORT) STITCH_START=3_spares LAYOUT_ENV="$(REL15_LAYOUT_ENV)" \
	EQUIV_GOLDEN_X=dont_care EQUIV_SPARES=1 \
	FLOORPLAN_CHECK_FLAGS="--frozen-outline --spares $(REL17_DIR)/layout/3_spares.def"
REL17_SIM_ARGS = $(REL17_ARGS) BENCH_FILES="$(REL17_BENCH_FILES)" BENCH_INCLUDES=$(REL17_SOURCE)/tb

.PHONY: release-1.7-source release-1.7-synth release-1.7-place release-1.7-groute release-1.7-final \
	release-1.7-equivalence release-1.7-hold-report release-1.7-handoff
release-1.7-source: $(REL17_SOURCE)/applied $(REL17_DIR)/design.json

release-1.7-synth: $(REL17_SOURCE)/applied
	$(MAKE) $(REL17_ARGS) synth

release-1.7-place: $(REL17_SOURCE)/applied
	$(MAKE) $(REL17_ARGS) place

release-1.7-groute: $(REL17_SOURCE)/applied
	$(MAKE) $(REL17_ARGS) groute

release-1.7-final: $(REL17_SOURCE)/applied
	$(MAKE) $(REL17_ARGS) final gds

release-1.7-equivalence: $(REL17_SOURCE)/applied
	$(MAKE) $(REL17_ARGS) equivalence-place

release-1.7-hold-report: $(REL17_SOURCE)/applied
	$(MAKE) $(REL17_ARGS) hold-report

release-1.7-handoff: $(REL17_SOURCE)/applied
	$(MAKE) $(REL17_ARGS) handoff

# CYCLES saturation on the copy's RTL and on the final netlist, as in release 1.6
# 2^32 cycles cannot be simulated, so the copy's tests/own/cycles_sat_force.sv moves the
# window count near its top in each forced batch, and the bench checks CYCLES and STATUS
# bit 16 through APB alone. The netlist runs with cell models made from the kit's
# Liberty, whose clock gate replaces the one in tb/models.
REL17_FINAL := $(REL17_DIR)/layout/final
CYCLES_SAT_DIR ?= $(REL17_DIR)/cycles_sat
CYCLES_SAT_TEST := +test=cycles_sat +seed=1
CYCLES_SAT_BENCH = $(REL17_SOURCE)/tb/caribou_mtb_tb.sv $(REL17_SOURCE)/tests/own/cycles_sat_force.sv
CYCLES_SAT_MEMORIES := tb/models/fakeram_256x128.v tb/models/fakeram7_64x256.v

cycles-sat-rtl cycles-sat-netlist cycles-sat-starts: private BENCH_INCLUDES = $(REL17_SOURCE)/tb
cycles-sat-rtl: private BENCH_FILES = $(CYCLES_SAT_BENCH) $(wildcard tb/models/*.v)
cycles-sat-netlist cycles-sat-starts: private BENCH_FILES = $(CYCLES_SAT_BENCH) $(CYCLES_SAT_MEMORIES)

cycles-sat-rtl: $(REL17_SOURCE)/applied
	$(call cycles_sat_simulation,$(CYCLES_SAT_DIR)/rtl,$(REL17_RTL),)

$(CYCLES_SAT_DIR)/netlist/cells.v: $(REL17_FINAL).v scripts/make_cell_models.py
	mkdir -p $(@D)
	python3 scripts/make_cell_models.py --netlist $< --liberty-dir $(PLATFORM_DIR)/lib/NLDM --out $@

CYCLES_SAT_GATES = $(CYCLES_SAT_DIR)/netlist/cells.v $(REL17_FINAL).v
cycles-sat-netlist: $(REL17_SOURCE)/applied $(CYCLES_SAT_DIR)/netlist/cells.v
	$(call cycles_sat_simulation,$(CYCLES_SAT_DIR)/netlist,$(CYCLES_SAT_GATES),$(CYCLES_SAT_NETLIST_OPTIONS))

cycles-sat-starts: $(REL17_SOURCE)/applied $(CYCLES_SAT_DIR)/netlist/cells.v
	$(call cycles_sat_simulation,$(CYCLES_SAT_DIR)/netlist_ones,$(CYCLES_SAT_GATES),$(CYCLES_SAT_NETLIST_OPTIONS) $(CYCLES_SAT_START_ONES))
	$(call cycles_sat_simulation,$(CYCLES_SAT_DIR)/netlist_random,$(CYCLES_SAT_GATES),$(CYCLES_SAT_NETLIST_OPTIONS) $(CYCLES_SAT_START_RANDOM))

.PHONY: cycles-sat-rtl cycles-sat-netlist cycles-sat-starts cycles-sat
cycles-sat: cycles-sat-rtl cycles-sat-netlist cycles-sat-starts

# Unit benches of the copy: the packer and the APB side with its crossings, and the
# refill after presetn against skewed copies of the core's busy and done
REL17_UNIT_DIR := $(REL17_DIR)/unit
.PHONY: release-1.7-unit
release-1.7-unit: $(REL17_SOURCE)/applied
	$(MAKE) --no-print-directory -C $(REL17_SOURCE)/tests/unit -f periph_tests.mk ROOT=$(abspath $(REL17_SOURCE)) \
		MODELS=$(abspath tb/models) TOOLS=$(abspath tools/tools.mk) BUILD=$(abspath $(REL17_UNIT_DIR)) periph
	$(MAKE) --no-print-directory -C $(REL17_SOURCE)/tests/unit -f refill_tests.mk ROOT=$(abspath $(REL17_SOURCE)) \
		MODELS=$(abspath tb/models) TOOLS=$(abspath tools/tools.mk) BUILD=$(abspath $(REL17_UNIT_DIR)) refill

# The repairs' checks on release 1.6's RTL, where each must fail: the ABORT run and the
# core reset run of the bench, and the refill bench. Release 1.6's RTL is the copy
# without eco/release_1_7.patch, with release 1.7's benches.
REL17_OLD := $(REL17_DIR)/release_1_6
REL17_OLD_RTL := $(addprefix $(REL17_OLD)/,$(SOURCE_FILES))
$(REL17_OLD)/applied: $(REL17_SOURCE)/applied
	rm -rf $(REL17_OLD)
	mkdir -p $(REL17_OLD)
	cp -r rtl tb tests model $(REL17_OLD)/
	patch -p1 --forward --batch -d $(REL17_OLD) < $(PATCH_1_6)
	touch $@

.PHONY: repairs-1.6
repairs-1.6: private RTL_FILES := $(REL17_OLD_RTL)
repairs-1.6: private BENCH_FILES := $(REL17_BENCH_FILES)
repairs-1.6: private BENCH_INCLUDES := $(REL17_SOURCE)/tb
repairs-1.6: $(REL17_OLD)/applied
	mkdir -p $(REL17_OLD)/runs
	for test in abort core_reset; do \
		run=$$(python3 -c 'import json, sys; \
			print(next(run for run in json.load(open("design.json"))["bench"]["plusargs"] \
				if run.startswith("+test=" + sys.argv[1] + " ")))' $$test); \
		if $(call simulate,$$run $(BENCH_PERIOD)) > $(REL17_OLD)/runs/$$test.log 2>&1; then \
			echo "repairs-1.6: the $$test run passed on release 1.6"; exit 1; \
		fi; \
		grep -h -m 3 'BENCH FAIL' $(REL17_OLD)/runs/$$test.log || { tail -5 $(REL17_OLD)/runs/$$test.log; exit 1; }; \
	done
	if $(MAKE) --no-print-directory -C $(REL17_SOURCE)/tests/unit -f refill_tests.mk ROOT=$(abspath $(REL17_SOURCE)) \
		RTL_DIR=$(abspath $(REL17_OLD))/rtl MODELS=$(abspath tb/models) TOOLS=$(abspath tools/tools.mk) \
		BUILD=$(abspath $(REL17_OLD))/unit refill-verilator > $(REL17_OLD)/runs/refill.log 2>&1; then \
		echo "repairs-1.6: the refill bench passed on release 1.6"; exit 1; \
	fi
	grep -h -E '^(sweep|  |BENCH FAIL)' $(REL17_OLD)/runs/refill.log

# Own checks of the final layout
# Clock tree with the late derate, SLVT share, scan shift through every chain, no unknown
# control output after reset, the forced clears and clock-gate monitors on the copy's RTL
# and bench, the saturation runs, the unit benches, the spare report, and release 1.5's
# macros and clock entry
REL17_SAME_FLOORPLAN = python3 scripts/same_floorplan.py --start $(REL15_DIR)/layout/final.def \
	--final $(REL17_FINAL).def

.PHONY: release-1.7-checks release-1.7-spare-report
release-1.7-spare-report:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) spare-report SPARE_DEF=$(REL17_FINAL).def

release-1.7-checks: $(REL17_SOURCE)/applied
	$(MAKE) $(REL17_ARGS) -k check-final own-checks hold-report
	$(MAKE) $(REL17_SIM_ARGS) -k scheduler-clear clock-gate-check SCHEDULER_CLEAR_DIR=$(REL17_DIR)/scheduler_clear \
		CLOCK_GATE_DIR=$(REL17_DIR)/clock_gate
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k cycles-sat release-1.7-unit repairs-1.6 \
		release-1.7-spare-report
	$(REL17_SAME_FLOORPLAN)

# Sign-off of release 1.7, with release 1.5's final layout for the frozen check
REL17_SIGNOFF_CONFIG ?= signoff/caribou_mtb_17.toml
.PHONY: release-1.7-signoff-inputs signoff-1.7
release-1.7-signoff-inputs: release-1.5-final
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) release-1.7-final
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(REL17_DIR)/design.json

release-1.5-final:
	$(MAKE) $(REL15_ARGS) final gds
.PHONY: release-1.5-final

# The sign-off command and each inner make stand on lines of their own, because make -n
# runs every line that names $(MAKE). Every part runs even when an earlier one fails,
# and any failure fails the target.
signoff-1.7: release-1.7-signoff-inputs
	rm -f $(REL17_DIR)/signoff.failed
	signoff run $(REL17_SIGNOFF_CONFIG) -D build15=$(REL15_DIR) -D build17=$(REL17_DIR) -j $(SIGNOFF_JOBS) \
		--out $(BUILD)/signoff/rel17 $(SIGNOFF_FLAGS) || touch $(REL17_DIR)/signoff.failed
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k release-1.7-equivalence release-1.7-checks \
		release-1.7-handoff || touch $(REL17_DIR)/signoff.failed
	test ! -e $(REL17_DIR)/signoff.failed

# CI: the sign-off command's checks that need no layout, on the copy; the flow through
# placement with the spare stage, its checks and both proofs; the early sign-off on the
# placed DEF; and the unit benches
REL17_SIGNOFF_CI_CHECKS ?= lock,design,bench,coverage,mutants
.PHONY: rel17-signoff-ci release-1.7-ci-flow release-1.7-early
rel17-signoff-ci: $(REL17_DIR)/design.json
	signoff run $(REL17_SIGNOFF_CONFIG) -D build15=$(REL15_DIR) -D build17=$(REL17_DIR) -j $(THREADS) \
		--out $(BUILD)/signoff/rel17_ci --only $(REL17_SIGNOFF_CI_CHECKS)

release-1.7-ci-flow: $(REL17_SOURCE)/applied
	$(MAKE) $(REL17_ARGS) check-place equivalence-place

release-1.7-early: release-1.7-place $(REL17_DIR)/design.json
	signoff run $(REL17_SIGNOFF_CONFIG) -D build15=$(REL15_DIR) -D build17=$(REL17_DIR) -j $(THREADS) \
		--out $(BUILD)/signoff/rel17_early --early $(REL17_DIR)/layout/5_repair.def

# Picture of release 1.7's final layout for the README, spare clusters marked
release-1.7-picture: $(REL17_DIR)/layout/layout.png
	cp $< doc/images/layout.png
.PHONY: release-1.7-picture
