# Functional ECO on the routed database of release 1.0, included by the Makefile

# Release 1.1's RTL and tests are rebuilt in a copy under $(ECO_DIR) from the tree,
# with the later releases' patches taken back (flow/releases.mk). Release 1.1 is its own
# patch (eco/rate_fix.patch) on release 1.0's.
ECO_DIR := $(BUILD)/eco
ECO_SOURCE := $(ECO_DIR)/source
ECO_BENCH := eco/rate_fix_bench.json
ECO_RTL_FILES := $(addprefix $(ECO_SOURCE)/,$(SOURCE_FILES))
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/$(TOP).v
ECO_LAYOUT_DIR := $(ECO_DIR)/layout
ECO_FINAL := $(ECO_LAYOUT_DIR)/final
ECO_CHAINS := $(ECO_LAYOUT_DIR)/scan_chains.txt
ECO_THREADS ?= 4

$(eval $(call release_source,$(ECO_DIR),$(PATCH_1_3) $(PATCH_1_2)))

# Synthesis of the patched copy, with the release's script and constraints
$(STAMPS)/eco_synth: $(ECO_SOURCE)/applied FORCE
	$(call stamp,$(ECO_RTL_FILES) $(SDC_FILES) design.json tools/synth.tcl tools/tools.mk,$(SYNTH_SETTINGS))

$(ECO_SYNTH_NETLIST): private SYNTH_DIR := $(ECO_SYNTH_DIR)
$(ECO_SYNTH_NETLIST): private RTL_FILES := $(ECO_RTL_FILES)
$(ECO_SYNTH_NETLIST): $(STAMPS)/eco_synth
	$(synthesize)

# Points that the patch changed
# The stage compares the two synthesized netlists by random values, which can miss
# a change that needs many registers at given values. It takes as changed as well
# the points that the equivalence checker finds different between them, those of
# earlier closing rounds (below), and any that eco/*.points lists.
ECO_DIFFERENCES := $(ECO_DIR)/differences.txt
ECO_CLOSING := $(ECO_DIR)/closing_points.txt
ECO_CHANGED := $(ECO_DIR)/changed_points.txt
export ECO_CHANGED

$(STAMPS)/eco_differences: $(ECO_SYNTH_NETLIST) FORCE
	$(call stamp,$(ECO_SYNTH_NETLIST) $(SYNTH_NETLIST) $(EQUIV_DIFFERENCES_INPUTS),$(THREADS))

# A new patched netlist starts without the points of earlier closing rounds.
$(ECO_DIFFERENCES): $(STAMPS)/eco_differences
	rm -f $(ECO_CLOSING)
	$(call equiv_differences,$(ECO_DIR)/differences,$(ECO_SYNTH_NETLIST),$(SYNTH_NETLIST),$@)

$(ECO_CHANGED): $(ECO_DIFFERENCES) FORCE
	cat $(ECO_DIFFERENCES) $(wildcard $(ECO_CLOSING) eco/*.points) | sort -u > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The ECO stage on the final database
# It starts from the release's final layout, synthesized netlist and chain list, which
# make builds first from the release's sources when they are missing. It writes its own
# chain list beside the views.
ECO_START_DB := $(FINAL).odb
ECO_START_SPEF := $(FINAL).spef
ECO_START_NETLIST := $(SYNTH_NETLIST)
ECO_START_CHAINS := $(LAYOUT_DIR)/6_cts_scan_chains.txt
ECO_START = $(ECO_START_DB) $(ECO_START_SPEF) $(ECO_START_NETLIST) $(ECO_START_CHAINS)
export ECO_START_DB ECO_START_SPEF ECO_START_NETLIST ECO_START_CHAINS
ECO_SCRIPTS = flow/common.tcl flow/corners.tcl flow/functional_eco.tcl scripts/eco_cones.py

$(STAMPS)/eco_layout: $(FINAL).odb $(ECO_SYNTH_NETLIST) $(ECO_CHANGED) FORCE
	$(call stamp,$(ECO_START) $(ECO_SYNTH_NETLIST) $(ECO_CHANGED) $(ECO_SCRIPTS) $(SDC_FILES) tools/tools.mk,$(LAYOUT_SETTINGS))

$(ECO_FINAL).odb: private LAYOUT_DIR := $(ECO_LAYOUT_DIR)
$(ECO_FINAL).odb: private SYNTH_NETLIST := $(ECO_SYNTH_NETLIST)
$(ECO_FINAL).odb: private THREADS := $(ECO_THREADS)
$(ECO_FINAL).odb: $(STAMPS)/eco_layout
	$(call layout_stage,functional_eco)
	grep -h '^functional_eco:' $(ECO_LAYOUT_DIR)/functional_eco.log

# GDS of the changed layout, by the release's merge
$(STAMPS)/eco_gds: $(ECO_FINAL).odb FORCE
	$(call stamp,$(ECO_FINAL).def flow/gds_merge.py,$(GDS_SETTINGS))

$(ECO_FINAL).gds: $(STAMPS)/eco_gds
	$(GDS_PYTHON) flow/gds_merge.py --def $(ECO_FINAL).def --top $(TOP) \
		--tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
			$(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
			$(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
		--gds $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
		--allow-empty fakeram --out $@ > $(ECO_LAYOUT_DIR)/gds_merge.log 2>&1 \
		|| { tail -5 $(ECO_LAYOUT_DIR)/gds_merge.log; exit 1; }
	cat $(ECO_LAYOUT_DIR)/gds_merge.log

# Equivalence, in two steps as for the release: the patched synthesis against the
# patched RTL, and the ECO's netlist against the patched synthesis
$(STAMPS)/eco_equivalence_synth: $(ECO_SYNTH_NETLIST) FORCE
	$(call stamp,$(ECO_SYNTH_NETLIST) $(ECO_SYNTH_DIR)/reference.v $(EQUIV_RTL_INPUTS),$(THREADS))

$(ECO_DIR)/equivalence_synth/passed: $(STAMPS)/eco_equivalence_synth
	$(call equiv_rtl,$(ECO_DIR)/equivalence_synth,$(ECO_SYNTH_DIR)/reference.v,$(ECO_SYNTH_NETLIST),$(ECO_SYNTH_DIR)/stages)
	touch $@

$(ECO_FINAL)_equivalence.v: $(ECO_FINAL).odb tools/layout_netlist.tcl
	$(call layout_netlist,$(ECO_FINAL).odb,$@,scan_out*)

$(STAMPS)/eco_equivalence_layout: $(ECO_FINAL)_equivalence.v FORCE
	$(call stamp,$(ECO_SYNTH_NETLIST) $(ECO_FINAL)_equivalence.v $(EQUIV_LAYOUT_INPUTS),$(THREADS))

$(ECO_DIR)/equivalence_layout/passed: $(STAMPS)/eco_equivalence_layout
	$(call equiv_layout,$(ECO_DIR)/equivalence_layout,$(ECO_SYNTH_NETLIST),$(ECO_FINAL)_equivalence.v)
	touch $@

# Own checks of the changed layout: clock tree and SLVT share, scan shift through
# every chain of its netlist
$(STAMPS)/eco_check_final: $(ECO_FINAL).odb FORCE
	$(call stamp,$(ECO_FINAL).odb $(ECO_FINAL).def $(SDC_FILES) scripts/check_clock_tree.tcl scripts/slvt_share.py flow/common.tcl flow/corners.tcl,)

$(ECO_FINAL).checked: private LAYOUT_DIR := $(ECO_LAYOUT_DIR)
$(ECO_FINAL).checked: $(STAMPS)/eco_check_final
	$(call clock_tree_check,$(ECO_FINAL).odb,$(SDC_FUNC),$(ECO_FINAL).clock_func.log,1)
	$(call clock_tree_check,$(ECO_FINAL).odb,$(SDC_SHIFT),$(ECO_FINAL).clock_shift.log,1)
	python3 scripts/slvt_share.py $(ECO_FINAL).def
	touch $@

$(STAMPS)/eco_scan_shift: $(ECO_FINAL).odb FORCE
	$(call stamp,$(ECO_FINAL).v $(ECO_CHAINS) tests/own/scan_shift_tb.sv tb/models/fakeram_256x128.v \
		tb/models/fakeram7_64x256.v scripts/check_scan_shift.py scripts/make_cell_models.py tools/tools.mk,)

$(ECO_DIR)/own/scan_shift/passed: $(STAMPS)/eco_scan_shift
	$(call scan_shift_check,$(ECO_DIR)/own/scan_shift,$(ECO_FINAL).v,$(ECO_CHAINS))
	touch $@

# No unknown control output after reset, on the patched RTL
$(STAMPS)/eco_reset_x: $(ECO_SOURCE)/applied FORCE
	$(call stamp,$(ECO_RTL_FILES) $(wildcard tb/models/*.v) tests/own/reset_x_tb.sv tools/tools.mk,)

$(ECO_DIR)/own/reset_x/passed: $(STAMPS)/eco_reset_x
	$(call reset_x_simulation,$(ECO_DIR)/own/reset_x,$(ECO_RTL_FILES))
	touch $@

# Closing rounds
# Points that the layout equivalence still finds different join the changed points,
# and the stage runs again, up to ECO_ROUNDS times.
ECO_ROUNDS ?= 8
functional-eco-close:
	for round in $$(seq $(ECO_ROUNDS)); do \
		if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) functional-eco-equivalence; then \
			echo "functional ECO closed in round $$round"; exit 0; \
		fi; \
		$(call equiv_failing_points,$(ECO_DIR)/equivalence_layout,$(ECO_CLOSING)); \
	done; \
	echo "functional ECO not closed in $(ECO_ROUNDS) rounds"; exit 1

.PHONY: functional-eco-close functional-eco-synth functional-eco-layout functional-eco-gds functional-eco-equivalence \
	functional-eco-check-final functional-eco-own-checks functional-eco
functional-eco-synth: $(ECO_SYNTH_NETLIST)
functional-eco-layout: $(ECO_FINAL).odb
functional-eco-gds: $(ECO_FINAL).gds
functional-eco-equivalence: $(ECO_DIR)/equivalence_synth/passed $(ECO_DIR)/equivalence_layout/passed
functional-eco-check-final: $(ECO_FINAL).checked
functional-eco-own-checks: $(ECO_DIR)/own/scan_shift/passed $(ECO_DIR)/own/reset_x/passed
functional-eco: functional-eco-close
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) functional-eco-gds functional-eco-check-final \
		functional-eco-own-checks

# Design description of the copy for sign-off, with the bench runs of $(ECO_BENCH)
$(eval $(call release_design,$(ECO_DIR)/design.json,$(ECO_SOURCE),$(ECO_BENCH)))

# Cells that the ECO removed or moved, for the sign-off's frozen placement. The list is
# committed as eco/frozen_except.toml, and sign-off stops when the ECO's own list
# differs from it: make functional-eco-except writes it anew.
$(ECO_DIR)/frozen_except.toml: $(ECO_FINAL).odb
	python3 -c 'import sys; \
		names = [line.split()[1] for line in open(sys.argv[1]) if line.split()[0] in ("removed", "moved")]; \
		print("# Written by make functional-eco-except from the list of cells that the ECO stage"); \
		print("# removed or moved (functional_eco_cells.txt beside its database)"); \
		print("[frozen]"); \
		print("except = [" + ", ".join("'"'"'%s'"'"'" % name for name in names) + "]")' \
		$(ECO_LAYOUT_DIR)/functional_eco_cells.txt > $@

functional-eco-except: $(ECO_DIR)/frozen_except.toml
	cp $< eco/frozen_except.toml

$(ECO_DIR)/frozen_except.checked: $(ECO_DIR)/frozen_except.toml eco/frozen_except.toml
	cmp $^ || { echo "eco/frozen_except.toml is not the ECO's list: make functional-eco-except"; exit 1; }
	touch $@

.PHONY: functional-eco-signoff-inputs functional-eco-except
functional-eco-signoff-inputs: $(ECO_DIR)/design.json $(ECO_DIR)/frozen_except.checked $(ECO_FINAL).gds

# Simulation and stress of the patched copy, as make sim and make stress do for the
# release: make functional-eco-sim TEST='+test=shape +seed=1 +shapes=6_256x7_4_128'
functional-eco-sim functional-eco-stress: private RTL_FILES := $(ECO_RTL_FILES)
functional-eco-sim functional-eco-stress: private BENCH_FILES := $(ECO_SOURCE)/tb/caribou_mtb_tb.sv $(wildcard tb/models/*.v)
functional-eco-sim functional-eco-stress: private BENCH_INCLUDES := $(ECO_SOURCE)/tb

functional-eco-sim: $(ECO_SOURCE)/applied
	$(call simulate,$(TEST))

functional-eco-stress: $(ECO_SOURCE)/applied
	python3 scripts/stress.py --simulate "$(STRESS_SIMULATE)" --seed $(STRESS_SEED) --count $(STRESS_COUNT) \
		--jobs $(STRESS_JOBS) --out $(ECO_DIR)/stress

.PHONY: functional-eco-sim functional-eco-stress

# Picture of the ECO's final layout, drawn as release 1.0's, for the README
$(ECO_LAYOUT_DIR)/layout.png: $(ECO_FINAL).gds flow/picture_gds.py
	klayout -zz -r flow/picture_gds.py -rd gds=$(ECO_FINAL).gds -rd def_file=$(ECO_FINAL).def \
		-rd lef="$(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
			$(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef" \
		-rd png=$@ -rd width=1000 > $(ECO_LAYOUT_DIR)/layout_picture.log 2>&1 \
		|| { cat $(ECO_LAYOUT_DIR)/layout_picture.log; exit 1; }
	cat $(ECO_LAYOUT_DIR)/layout_picture.log
	test -s $@

layout-picture-1.1: $(ECO_LAYOUT_DIR)/layout.png
.PHONY: layout-picture-1.1
