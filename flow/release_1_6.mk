# Release 1.6, CYCLES saturating, as a metal-only ECO on release 1.5, included by the Makefile

# The tree holds release 1.5. Release 1.6's RTL, testbench, tests and model are
# eco/cycles_sat.patch applied to a copy of rtl/, tb/, tests/ and model/.
PATCH_1_6 := eco/cycles_sat.patch
REL16_DIR ?= $(BUILD)/rel16
REL16_SOURCE := $(REL16_DIR)/source
REL16_RTL := $(addprefix $(REL16_SOURCE)/,$(SOURCE_FILES))

$(REL16_DIR)/stamps/source: FORCE
	$(call stamp,$(PATCH_1_6) $(shell git ls-files rtl tb tests model),)

$(REL16_SOURCE)/applied: $(REL16_DIR)/stamps/source
	rm -rf $(REL16_SOURCE)
	mkdir -p $(REL16_SOURCE)
	cp -r rtl tb tests model $(REL16_SOURCE)/
	patch -p1 --forward --batch -d $(REL16_SOURCE) < $(PATCH_1_6)
	touch $@

# Design description of the copy: the tree's, with the copy's sources, bench and model
$(REL16_DIR)/design.json: $(REL16_SOURCE)/applied design.json
	python3 -c 'import json, sys; \
		source = sys.argv[2]; design = json.load(open("design.json")); \
		design["files"] = [source + "/" + name for name in design["files"]]; \
		bench = design["bench"]; \
		bench.update({key: [source + "/" + name for name in bench[key]] for key in ("files", "inc", "data")}); \
		design["model"] = source + "/" + design["model"]; \
		json.dump(design, open(sys.argv[1], "w"), indent=2)' $@ $(REL16_SOURCE)

# Synthesis of the copy and its proof, with release 1.5's settings. The synthesized
# netlist is sign-off's files.synth, the reference of the ECO's proof.
REL16_ARGS = --no-print-directory -f $(firstword $(MAKEFILE_LIST)) BUILD=$(REL16_DIR) REL16_DIR=$(REL16_DIR) \
	REL15_DIR=$(REL15_DIR) THREADS=$(REL15_THREADS) RTL_FILES="$(REL16_RTL)" \
	RELEASE_SOURCE_READY=$(REL16_SOURCE)/applied SDC_FUNC=$(REL14_SDC_FUNC) \
	SYNTH_CLOCK_GATING=$(REL13_CLOCK_GATING) SYNTH_EFFORT=$(REL14_SYNTH_EFFORT) EQUIV_GOLDEN_X=dont_care

.PHONY: release-1.6-source release-1.6-synth release-1.6-equivalence-synth release-1.5-final
release-1.6-source: $(REL16_SOURCE)/applied $(REL16_DIR)/design.json

release-1.6-synth: $(REL16_SOURCE)/applied
	$(MAKE) $(REL16_ARGS) synth

release-1.6-equivalence-synth: $(REL16_SOURCE)/applied
	$(MAKE) $(REL16_ARGS) equivalence-synth

# Release 1.5's final layout, which the ECO starts from
release-1.5-final:
	$(MAKE) $(REL15_ARGS) final gds

# The plan
# scripts/metal_eco_plan.py maps the change onto release 1.5's spares and writes the
# pins to reconnect. Its output is committed as eco/cycles_sat_plan.txt, and the stage
# stops when the two differ: make release-1.6-plan writes it anew.
REL16_START := $(REL15_DIR)/layout/final
REL16_ECO := $(REL16_DIR)/eco
REL16_FINAL := $(REL16_ECO)/final
REL16_PLAN := eco/cycles_sat_plan.txt
REL16_AVOID := eco/cycles_sat_avoid.txt

$(REL16_DIR)/stamps/plan: FORCE
	$(call stamp,$(REL16_START).v $(REL16_START).def scripts/metal_eco_plan.py $(REL16_AVOID),)

$(REL16_ECO)/plan.txt: $(REL16_DIR)/stamps/plan
	mkdir -p $(@D)
	python3 scripts/metal_eco_plan.py --netlist $(REL16_START).v --def $(REL16_START).def --avoid $(REL16_AVOID) \
		--out $@

$(REL16_ECO)/plan.checked: $(REL16_ECO)/plan.txt $(REL16_PLAN)
	cmp $^ || { echo "$(REL16_PLAN) is not the planner's output: make release-1.6-plan"; exit 1; }
	touch $@

.PHONY: release-1.6-plan
release-1.6-plan: $(REL16_ECO)/plan.txt
	cp $< $(REL16_PLAN)

# The ECO stage on release 1.5's final database
# The router runs on a fixed number of threads, as in the routing stages. Its DEF is
# then compared with release 1.5's, net by net, and any net outside the plan whose
# wires changed stops the stage.
# The stamps name the constraint files in a fixed order, since a make of its own for
# the copy reorders SDC_FILES.
REL16_ECO_THREADS := $(ROUTE_THREADS)
REL16_SDC_FILES := $(REL14_SDC_FUNC) constraints/caribou_mtb_func.sdc constraints/caribou_mtb_common.sdc $(SDC_SHIFT)
$(REL16_DIR)/stamps/eco: $(REL16_ECO)/plan.checked FORCE
	$(call stamp,$(REL16_START).odb $(REL16_PLAN) flow/common.tcl flow/corners.tcl flow/metal_eco.tcl \
		$(REL16_SDC_FILES) tools/tools.mk,$(REL16_ECO_THREADS))

$(REL16_FINAL).odb: private LAYOUT_DIR := $(REL16_ECO)
$(REL16_FINAL).odb: private override THREADS := $(REL16_ECO_THREADS)
$(REL16_FINAL).odb: private SDC_FUNC := $(REL14_SDC_FUNC)
$(REL16_FINAL).odb: private LAYOUT_ENV := ECO_START_DB=$(abspath $(REL16_START).odb) ECO_PLAN=$(abspath $(REL16_PLAN))
$(REL16_FINAL).odb: $(REL16_DIR)/stamps/eco
	$(call layout_stage,metal_eco)
	grep -h '^metal_eco:' $(REL16_ECO)/metal_eco.log
	python3 scripts/eco_route_check.py --start $(REL16_START).def --final $(REL16_FINAL).def --plan $(REL16_PLAN) \
		--out $(REL16_ECO)/route_check.txt

# GDS by the release's merge, and the mask layers that differ from release 1.5's
$(REL16_DIR)/stamps/gds: $(REL16_FINAL).odb FORCE
	$(call stamp,$(REL16_FINAL).def flow/gds_merge.py,$(GDS_SETTINGS))

$(REL16_FINAL).gds: $(REL16_DIR)/stamps/gds
	$(GDS_PYTHON) flow/gds_merge.py --def $(REL16_FINAL).def --top $(TOP) \
		--tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
			$(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
			$(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
		--gds $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
		--allow-empty fakeram --out $@ > $(REL16_ECO)/gds_merge.log 2>&1 \
		|| { tail -5 $(REL16_ECO)/gds_merge.log; exit 1; }
	cat $(REL16_ECO)/gds_merge.log

$(REL16_ECO)/mask_layers.txt: $(REL16_FINAL).gds $(REL16_START).gds scripts/mask_layers.py
	$(GDS_PYTHON) scripts/mask_layers.py --before $(REL16_START).gds --after $(REL16_FINAL).gds \
		--tech $(PLATFORM_DIR)/KLayout/asap7.lyt --out $@

.PHONY: release-1.6-eco release-1.6-gds release-1.6-masks
release-1.6-eco: $(REL16_FINAL).odb
release-1.6-gds: $(REL16_FINAL).gds
release-1.6-masks: $(REL16_ECO)/mask_layers.txt

# Proof of the ECO's netlist against the copy's synthesis. The export leaves out the
# spares that the plan does not use, as release 1.5's does, and names each spare flop
# that the plan uses after the register of the synthesized netlist that it holds.
$(REL16_FINAL)_equivalence.v: $(REL16_FINAL).odb $(REL16_DIR)/synth/$(TOP).v tools/layout_netlist.tcl $(REL16_PLAN)
	python3 -c 'import re, sys; \
		names = re.findall(r"^\s*\w+\s+\\?(\S+)\s*\(", open(sys.argv[1]).read(), re.M); \
		plan = [line.split() for line in open(sys.argv[2]) if line.startswith(("gate ", "register "))]; \
		keep = [words[2] for words in plan if words[0] == "gate"]; \
		keep += sorted({"spare_%s_%s" % (name.split("_")[1], tie) for name in keep for tie in ("tiehi", "tielo")}); \
		pairs = []; \
		[pairs.append(words[2] + "=" + next(name for name in names if re.search(r"\.%s\$$" % words[1], name))) \
			for words in plan if words[0] == "register"]; \
		open(sys.argv[3], "w").write(" ".join(keep) + "\n" + " ".join(pairs) + "\n")' \
		$(REL16_DIR)/synth/$(TOP).v $(REL16_PLAN) $(REL16_ECO)/spares_kept.txt
	$(call layout_netlist_spares,$(REL16_FINAL).odb,$@,scan_out*,$(REL16_ECO)/spares_kept.txt)

$(REL16_DIR)/stamps/equivalence_eco: $(REL16_FINAL)_equivalence.v FORCE
	$(call stamp,$(REL16_DIR)/synth/$(TOP).v $(REL16_FINAL)_equivalence.v $(EQUIV_ECO_INPUTS),$(THREADS))

$(REL16_DIR)/equivalence_eco/passed: $(REL16_DIR)/stamps/equivalence_eco
	$(call equiv_eco,$(REL16_DIR)/equivalence_eco,$(REL16_DIR)/synth/$(TOP).v,$(REL16_FINAL)_equivalence.v)
	touch $@

.PHONY: release-1.6-equivalence
release-1.6-equivalence: release-1.6-equivalence-synth $(REL16_DIR)/equivalence_eco/passed

# Own checks of the ECO's layout
# Clock tree and SLVT share; scan shift through the 16 chains, which the ECO keeps as
# release 1.5 stitched them; no unknown control output after reset, and the saturation
# run, on the copy's RTL; the saturation run on the ECO's netlist; the spares that the
# ECO used and those left; the macros and clock entry against release 1.5.
$(REL16_DIR)/stamps/check_final: $(REL16_FINAL).odb FORCE
	$(call stamp,$(REL16_FINAL).odb $(REL16_FINAL).def $(REL16_SDC_FILES) scripts/check_clock_tree.tcl scripts/slvt_share.py \
		flow/common.tcl flow/corners.tcl,)

$(REL16_FINAL).checked: private LAYOUT_DIR := $(REL16_ECO)
$(REL16_FINAL).checked: $(REL16_DIR)/stamps/check_final
	$(call clock_tree_check,$(REL16_FINAL).odb,$(REL14_SDC_FUNC),$(REL16_FINAL).clock_func.log,1)
	$(call clock_tree_check,$(REL16_FINAL).odb,$(SDC_SHIFT),$(REL16_FINAL).clock_shift.log,1)
	python3 scripts/slvt_share.py $(REL16_FINAL).def
	touch $@

REL16_OWN_ARGS = $(REL16_ARGS) OWN_DIR=$(REL16_DIR)/own SCAN_NETLIST=$(REL16_FINAL).v \
	SCAN_CHAINS=$(REL15_DIR)/layout/6_cts_scan_chains.txt SCAN_DEPENDS= RESET_X_RTL="$(REL16_RTL)"

# CYCLES saturation on the patched RTL and on the ECO's netlist
# 2^32 cycles cannot be simulated, so the copy's tests/own/cycles_sat_force.sv moves the
# window count near its top in each forced batch, and the bench checks CYCLES and STATUS
# bit 16 through APB alone. The sign-off bench may not reach inside the design, so this
# run stands beside it. The netlist runs with cell models made from the kit's Liberty,
# whose clock gate replaces the one in tb/models.
CYCLES_SAT_DIR ?= $(REL16_DIR)/cycles_sat
CYCLES_SAT_SOURCE ?= $(REL16_SOURCE)
CYCLES_SAT_NETLIST ?= $(REL16_FINAL).v
CYCLES_SAT_TEST := +test=cycles_sat +seed=1
CYCLES_SAT_BENCH = $(CYCLES_SAT_SOURCE)/tb/caribou_mtb_tb.sv $(CYCLES_SAT_SOURCE)/tests/own/cycles_sat_force.sv

cycles-sat-rtl cycles-sat-netlist: private BENCH_INCLUDES = $(CYCLES_SAT_SOURCE)/tb
cycles-sat-rtl: private BENCH_FILES = $(CYCLES_SAT_BENCH) $(wildcard tb/models/*.v)
cycles-sat-netlist: private BENCH_FILES = $(CYCLES_SAT_BENCH) tb/models/fakeram_256x128.v tb/models/fakeram7_64x256.v

CYCLES_SAT_RTL ?= $(addprefix $(CYCLES_SAT_SOURCE)/,$(SOURCE_FILES))
cycles-sat-rtl: $(REL16_SOURCE)/applied
	$(call cycles_sat_simulation,$(CYCLES_SAT_DIR)/rtl,$(CYCLES_SAT_RTL),)

$(CYCLES_SAT_DIR)/netlist/cells.v: $(CYCLES_SAT_NETLIST) scripts/make_cell_models.py
	mkdir -p $(@D)
	python3 scripts/make_cell_models.py --netlist $< --liberty-dir $(PLATFORM_DIR)/lib/NLDM --out $@

cycles-sat-netlist: $(REL16_SOURCE)/applied $(CYCLES_SAT_DIR)/netlist/cells.v
	$(call cycles_sat_simulation,$(CYCLES_SAT_DIR)/netlist,$(CYCLES_SAT_DIR)/netlist/cells.v $(CYCLES_SAT_NETLIST),$(CYCLES_SAT_NETLIST_OPTIONS))

# The netlist run again from all ones and from a random draw, as sign-off's gate-level runs
# start
cycles-sat-starts: private BENCH_INCLUDES = $(CYCLES_SAT_SOURCE)/tb
cycles-sat-starts: private BENCH_FILES = $(CYCLES_SAT_BENCH) tb/models/fakeram_256x128.v tb/models/fakeram7_64x256.v
cycles-sat-starts: $(REL16_SOURCE)/applied $(CYCLES_SAT_DIR)/netlist/cells.v
	$(call cycles_sat_simulation,$(CYCLES_SAT_DIR)/netlist_ones,$(CYCLES_SAT_DIR)/netlist/cells.v $(CYCLES_SAT_NETLIST),$(CYCLES_SAT_NETLIST_OPTIONS) $(CYCLES_SAT_START_ONES))
	$(call cycles_sat_simulation,$(CYCLES_SAT_DIR)/netlist_random,$(CYCLES_SAT_DIR)/netlist/cells.v $(CYCLES_SAT_NETLIST),$(CYCLES_SAT_NETLIST_OPTIONS) $(CYCLES_SAT_START_RANDOM))

.PHONY: cycles-sat-rtl cycles-sat-netlist cycles-sat cycles-sat-1.5 cycles-sat-starts
cycles-sat: cycles-sat-rtl cycles-sat-netlist cycles-sat-starts

# The same runs on release 1.5, the tree's RTL and release 1.5's final netlist with release
# 1.6's bench, must fail where the count wraps: bit 16 reads 0 after a batch past the top.
CYCLES_SAT_WRAP := CYCLES_SAT 0, expected 1
cycles-sat-1.5: $(REL16_SOURCE)/applied
	for part in rtl netlist; do \
		if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) cycles-sat-$$part CYCLES_SAT_RTL="$(SOURCE_FILES)" \
			CYCLES_SAT_NETLIST=$(REL16_START).v CYCLES_SAT_DIR=$(REL16_DIR)/cycles_sat_1_5 > /dev/null 2>&1; then \
			echo "cycles-sat-1.5: the $$part run passed on release 1.5"; exit 1; \
		fi; \
		grep -h -E '^(past the top|BENCH FAIL)' $(REL16_DIR)/cycles_sat_1_5/$$part/cycles_sat.log; \
		grep -q '$(CYCLES_SAT_WRAP)' $(REL16_DIR)/cycles_sat_1_5/$$part/cycles_sat.log; \
	done

REL16_SAME_FLOORPLAN = python3 scripts/same_floorplan.py --start $(REL16_START).def --final $(REL16_FINAL).def

.PHONY: release-1.6-checks release-1.6-handoff release-1.6-spare-report
release-1.6-spare-report: $(REL16_FINAL).odb
	PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/spare_report.py --def $(REL16_FINAL).def --plan $(REL16_PLAN) \
		--out $(REL16_FINAL)_spares.txt

# The abstract must be release 1.5's, byte for byte.
release-1.6-handoff: $(REL16_FINAL).odb $(REL16_FINAL).gds
	$(MAKE) $(REL16_ARGS) HANDOFF_FINAL=$(REL16_FINAL) handoff
	$(MAKE) $(REL15_ARGS) $(REL15_DIR)/handoff/$(TOP).lef
	cmp $(REL16_DIR)/handoff/$(TOP).lef $(REL15_DIR)/handoff/$(TOP).lef

release-1.6-checks: $(REL16_FINAL).checked
	$(MAKE) $(REL16_OWN_ARGS) own-checks
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) cycles-sat cycles-sat-1.5 release-1.6-spare-report \
		$(REL16_ECO)/mask_layers.txt
	$(REL16_SAME_FLOORPLAN)

# Sign-off of release 1.6. Release 1.5's database is built first where it is missing.
REL16_SIGNOFF_CONFIG ?= signoff/caribou_mtb_16.toml
.PHONY: release-1.6-signoff-inputs signoff-1.6
release-1.6-signoff-inputs: release-1.5-final
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) release-1.6-synth
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(REL16_DIR)/design.json $(REL16_FINAL).gds

# The sign-off command and each inner make stand on lines of their own, because make -n
# runs every line that names $(MAKE). Every part runs even when an earlier one fails,
# and any failure fails the target.
signoff-1.6: release-1.6-signoff-inputs
	rm -f $(REL16_DIR)/signoff.failed
	signoff run $(REL16_SIGNOFF_CONFIG) -D build15=$(REL15_DIR) -D build16=$(REL16_DIR) -j $(SIGNOFF_JOBS) \
		--out $(BUILD)/signoff/rel16 $(SIGNOFF_FLAGS) || touch $(REL16_DIR)/signoff.failed
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k release-1.6-equivalence release-1.6-checks \
		release-1.6-handoff || touch $(REL16_DIR)/signoff.failed
	test ! -e $(REL16_DIR)/signoff.failed

# CI: release 1.5's final layout, the ECO with its route check, and both proofs
.PHONY: release-1.6-ci-eco
release-1.6-ci-eco: release-1.5-final
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) release-1.6-synth
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) release-1.6-equivalence

# CI: the sign-off command's checks that need no layout, on the copy
REL16_SIGNOFF_CI_CHECKS ?= lock,design,bench,coverage,mutants
.PHONY: rel16-signoff-ci
rel16-signoff-ci: $(REL16_DIR)/design.json
	signoff run $(REL16_SIGNOFF_CONFIG) -D build15=$(REL15_DIR) -D build16=$(REL16_DIR) -j $(THREADS) \
		--out $(BUILD)/signoff/rel16_ci --only $(REL16_SIGNOFF_CI_CHECKS)

# Picture of the changed region, spares that the ECO used and its new wires marked
release-1.6-picture: $(REL16_FINAL).gds
	klayout -zz -r scripts/eco_picture.py -rd gds=$(REL16_FINAL).gds -rd before=$(REL16_START).gds \
		-rd def_file=$(REL16_FINAL).def -rd plan=$(REL16_PLAN) \
		-rd lef="$(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
			$(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef" \
		-rd png=doc/images/eco_1_6.png > $(REL16_ECO)/picture.log 2>&1 \
		|| { cat $(REL16_ECO)/picture.log; exit 1; }
	cat $(REL16_ECO)/picture.log
	test -s doc/images/eco_1_6.png
.PHONY: release-1.6-picture
