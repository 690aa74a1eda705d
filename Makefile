# Caribou-MTB build and CI targets (tool command lines: tools/tools.mk)

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.SUFFIXES:

BUILD ?= build
THREADS ?= 4
TOP := caribou_mtb
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SIGNOFF_DIR ?= /opt/signoff
export SIGNOFF_DIR
SIGNOFF_CONFIG ?= signoff/caribou_mtb.toml

# Sources, as the design description lists them
# The tree holds the newest release. The flow targets of this file build release 1.0,
# from its rebuilt copy (flow/releases.mk), and each later release runs them again in a
# make of its own with its own build folder and RTL.
design_field = $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(map(str, $(1))))')
SOURCE_FILES := $(call design_field,d["files"])
BENCH_TOP := $(call design_field,[d["bench"]["top"]])
BENCH_FILES := $(call design_field,d["bench"]["files"]) $(wildcard tb/models/*.v)
BENCH_INCLUDES := $(call design_field,d["bench"]["inc"])
# The testbench takes its clock from +period_ns, which sign-off adds from the design
# description; the own simulations of the newest release add the same.
BENCH_PERIOD := +period_ns=$(call design_field,[d["clocks"][0]["period_ns"]])

SDC_FUNC := constraints/caribou_mtb_func.sdc
SDC_SHIFT := constraints/caribou_mtb_shift.sdc
# A speed grade's functional constraints read the 1.0 GHz file, which then joins the list.
SDC_FILES := $(SDC_FUNC) $(SDC_SHIFT) constraints/caribou_mtb_common.sdc \
	$(filter-out $(SDC_FUNC),constraints/caribou_mtb_func.sdc)

SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
LAYOUT_DIR := $(BUILD)/layout
PLACED := $(LAYOUT_DIR)/5_repair
STAMPS := $(BUILD)/stamps

include tools/tools.mk
include tools/metal_eco.mk
include flow/releases.mk

RTL_FILES := $(addprefix $(REL10_SOURCE)/,$(SOURCE_FILES))
RELEASE_SOURCE_READY ?= $(REL10_SOURCE)/applied

.PHONY: all synth floorplan place equivalence-synth equivalence-place check-place picture ci-flow early signoff-ci ci signoff release sim clean FORCE
all: place

# Content stamps
# A stamp holds the tool versions, the settings and a checksum of every input, and
# is rewritten only when one of these changes. Stages depend on stamps, so they
# rerun on a change of content and never on a file date alone. Each recipe writes its
# own new copy, so that parts of CI that run side by side can share a stamp.
define stamp
	@mkdir -p $(@D)
	@new=$@.$$$$.new; { $(TOOL_VERSIONS); echo '$(2)'; sha256sum $(1); } > $$new; \
		if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "$(@F): inputs changed"; fi
endef

# Synthesis
$(STAMPS)/synth: $(RELEASE_SOURCE_READY) FORCE
	$(call stamp,$(RTL_FILES) $(SDC_FILES) design.json tools/synth.tcl tools/tools.mk,$(SYNTH_SETTINGS))

$(SYNTH_NETLIST): $(STAMPS)/synth
	$(synthesize)

synth: $(SYNTH_NETLIST)

# Layout stages
# A release with spare cells stitches the chains from the spare stage's database
# (STITCH_START = 3_spares, also in its LAYOUT_ENV).
STITCH_START ?= 3_place
# $(1) database, $(2) the database or netlist it starts from, $(3) script in flow/,
# $(4) further scripts that the stage sources
define layout_rule
$(STAMPS)/$(1): $(2) FORCE
	$$(call stamp,$(2) flow/common.tcl flow/$(3).tcl $(4) $(SDC_FILES) tools/tools.mk,$$(LAYOUT_SETTINGS))

$(LAYOUT_DIR)/$(1).odb: $(STAMPS)/$(1)
	$$(call layout_stage,$(3))
endef

$(eval $(call layout_rule,1_floorplan,$(SYNTH_NETLIST),floorplan,flow/scan_swap.tcl))
$(eval $(call layout_rule,2_pdn,$(LAYOUT_DIR)/1_floorplan.odb,pdn,))
$(eval $(call layout_rule,3_place,$(LAYOUT_DIR)/2_pdn.odb,place,))
$(eval $(call layout_rule,3_spares,$(LAYOUT_DIR)/3_place.odb,spares,))
$(eval $(call layout_rule,4_stitch,$(LAYOUT_DIR)/$(STITCH_START).odb,scan_stitch,))
$(eval $(call layout_rule,5_repair,$(LAYOUT_DIR)/4_stitch.odb,repair,))

floorplan: $(LAYOUT_DIR)/2_pdn.odb
place: $(PLACED).odb

# Clock tree, routing and the final layout
include flow/route.mk
include flow/own_checks.mk
include flow/functional_eco.mk
include flow/handoff.mk
include flow/release_1_2.mk
include flow/release_1_3.mk
include flow/release_1_4.mk
include flow/release_1_5.mk
include flow/release_1_7.mk

# Checks of the placed database
# A later release laid out at release 1.0's frozen outline sets FLOORPLAN_CHECK_FLAGS to
# --frozen-outline, since its netlist may start under the utilization target.
FLOORPLAN_CHECK_FLAGS ?=
# Functional mode is checked whole. Shift is read for constraints that name
# nothing, since the timer leaves registers behind held-open clock gates unclocked.
$(STAMPS)/check_place: $(PLACED).odb FORCE
	$(call stamp,$(PLACED).odb $(SDC_FILES) scripts/check_layout.tcl flow/common.tcl scripts/check_floorplan.py,$(FLOORPLAN_CHECK_FLAGS))

$(PLACED).checked: $(STAMPS)/check_place
	$(call layout_check,$(PLACED).odb,$(SDC_FUNC),$(PLACED).check_func.log,1)
	$(call layout_check,$(PLACED).odb,$(SDC_SHIFT),$(PLACED).check_shift.log,0)
	PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/check_floorplan.py --floorplan $(LAYOUT_DIR)/1_floorplan.def \
		--placed $(PLACED).def --chains $(LAYOUT_DIR)/scan_chains.txt $(FLOORPLAN_CHECK_FLAGS)
	touch $@

check-place: $(PLACED).checked

# Picture of the placed layout
$(LAYOUT_DIR)/placed.png: $(PLACED).odb flow/picture.tcl flow/common.tcl
	LAYOUT_DIR=$(LAYOUT_DIR) PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(PLACED).def PICTURE_FILE=$@ \
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/picture.tcl > $(LAYOUT_DIR)/picture.log 2>&1
	test -s $@

picture: $(LAYOUT_DIR)/placed.png

# Equivalence of the synthesized netlist with the RTL
$(STAMPS)/equivalence_synth: $(SYNTH_NETLIST) FORCE
	$(call stamp,$(SYNTH_NETLIST) $(SYNTH_DIR)/reference.v $(EQUIV_RTL_INPUTS),$(THREADS) $(EQUIV_RTL_SETTINGS))

$(BUILD)/equivalence_synth/passed: $(STAMPS)/equivalence_synth
	$(call equiv_rtl,$(BUILD)/equivalence_synth,$(SYNTH_DIR)/reference.v,$(SYNTH_NETLIST),$(SYNTH_DIR)/stages)
	touch $@

equivalence-synth: $(BUILD)/equivalence_synth/passed

# Equivalence of the placed netlist, chains stitched, with the synthesized one.
# Together with equivalence-synth this carries the proof from the RTL to the layout.
$(STAMPS)/layout_netlist: FORCE
	$(call stamp,tools/layout_netlist.tcl,$(EQUIV_SPARES))

$(PLACED).v: $(PLACED).odb tools/layout_netlist.tcl $(STAMPS)/layout_netlist
	$(call layout_netlist,$(PLACED).odb,$@,scan_out*)

$(STAMPS)/equivalence_place: $(PLACED).v FORCE
	$(call stamp,$(SYNTH_NETLIST) $(PLACED).v $(EQUIV_LAYOUT_INPUTS),$(THREADS))

$(BUILD)/equivalence_place/passed: $(STAMPS)/equivalence_place
	$(call equiv_layout,$(BUILD)/equivalence_place,$(SYNTH_NETLIST),$(PLACED).v)
	touch $@

equivalence-place: equivalence-synth $(BUILD)/equivalence_place/passed

# Continuous integration
# The newest release, 1.7, gets the sign-off command's checks that need no layout on its
# patched copy, its flow through placement with the spare stage, the placed checks and
# both proofs, the early sign-off of its placed DEF, and its unit benches
# (flow/release_1_7.mk). The rate bound checks the testbench. The older releases' rebuilt sources are held to their
# checksums, and their configurations to the lock and the design check. ci-flow and early
# do the same for release 1.0.
ci-flow: check-place equivalence-synth equivalence-place

early: $(PLACED).odb
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --out $(BUILD)/signoff/early --early $(PLACED).def

SIGNOFF_CI_CHECKS ?= lock,design
signoff-ci: $(REL10_DIR)/design.json
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --out $(BUILD)/signoff/ci --only $(SIGNOFF_CI_CHECKS)

ECO_SIGNOFF_CI_CHECKS ?= lock,design
eco-signoff-ci: $(ECO_DIR)/design.json
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(THREADS) --out $(BUILD)/signoff/eco_ci --only $(ECO_SIGNOFF_CI_CHECKS)

# Rebuilt sources of the older releases against their checksums
RELEASE_SOURCES = 1.0:$(REL10_SOURCE) 1.1:$(ECO_SOURCE) 1.2:$(REL12_SOURCE) 1.3:$(REL13_SOURCE)
release-sources: $(REL10_SOURCE)/applied $(ECO_SOURCE)/applied $(REL12_SOURCE)/applied $(REL13_SOURCE)/applied
	python3 scripts/release_sources.py check --list eco/release_sources.sha256 $(RELEASE_SOURCES)

# The rate bound on every batch of the model search, and the testbench's bound against the
# model's on each
rate-bound: private BENCH_FILES :=
rate-bound: private RTL_FILES :=
rate-bound: private BENCH_INCLUDES :=
rate-bound: private BENCH_TOP := rate_harness
rate-bound:
	python3 model/rate_bound.py check --csv model/search_1_2.csv
	python3 scripts/rate_bound_harness.py --testbench tb/caribou_mtb_tb.sv \
		--csv model/search_1_2.csv --out $(BUILD)/rate_bound \
		--simulate "$(STRESS_SIMULATE)" $(RATE_BOUND_FLAGS)
.PHONY: rate-bound

# The parts run in three lanes side by side, each with a log of its own, which is
# printed when all have ended. Every part runs even when an earlier one fails, and any
# failure fails the target.
CI_LANES ?= "rel17-signoff-ci" "release-1.7-ci-flow release-1.7-early release-1.7-unit" \
	"rate-bound release-sources signoff-ci eco-signoff-ci rel12-signoff-ci rel13-signoff-ci rel14-signoff-ci \
	rel15-signoff-ci"
CI_LOGS := $(BUILD)/ci
.PHONY: ci-flow eco-signoff-ci release-sources
ci: $(ECO_DIR)/design.json $(REL10_DIR)/design.json $(REL12_DIR)/design.json $(REL13_DIR)/design.json \
		$(REL17_DIR)/design.json
	rm -rf $(CI_LOGS)
	mkdir -p $(CI_LOGS)
	lane=0; for parts in $(CI_LANES); do \
		lane=$$((lane + 1)); \
		( for part in $$parts; do \
			if $(MAKE) --no-print-directory $$part > $(CI_LOGS)/$$part.log 2>&1; then echo passed > $(CI_LOGS)/$$part.result; \
			else echo failed > $(CI_LOGS)/$$part.result; fi; \
		done ) & \
	done; \
	wait
	passed=0; failed=0; \
	for part in $$(echo $(CI_LANES)); do \
		echo "== $$part"; cat $(CI_LOGS)/$$part.log; \
		if grep -q passed $(CI_LOGS)/$$part.result 2> /dev/null; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); echo "ci: $$part failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Whole sign-off of the releases; the configurations name the files under build/.
# Release 1.0 is its own layout with its own checks. Release 1.1 is the functional ECO
# on that layout, with its own checks, its equivalence proofs and the hand-off views.
# Releases 1.2 to 1.5 are layouts of their own again, by release 1.0's flow
# (flow/release_1_2.mk to flow/release_1_5.mk), release 1.5 with the spare stage.
# Release 1.6 was a metal-only ECO on release 1.5's layout. Release 1.7 is a layout of
# its own again, by release 1.5's flow on a patched copy (flow/release_1_7.mk).
# Every part runs even when an earlier one fails, and any failure fails the target.
SIGNOFF_FLAGS ?=
# Sign-off's cores can differ from THREADS, which the layout's result depends on
SIGNOFF_JOBS ?= $(THREADS)
ECO_SIGNOFF_CONFIG ?= signoff/caribou_mtb_eco.toml
.PHONY: signoff-1.0 signoff-1.1
signoff-1.0: $(REL10_DIR)/design.json $(FINAL).gds
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/full $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory -k $(FINAL).checked own-checks || status=1; \
	exit $$status

signoff-1.1: functional-eco-signoff-inputs
	status=0; \
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/eco $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory -k functional-eco-equivalence functional-eco-check-final \
		functional-eco-own-checks handoff || status=1; \
	exit $$status

# The newest release, with the databases it starts from
signoff: signoff-1.7

# Release: the same with the release bars, which also hold the figures to those that
# runs/signoff.csv records. A run of its own writes that file first:
# make signoff SIGNOFF_FLAGS=--record
release:
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--release

# One testbench run on the newest release's RTL, as in: make sim TEST='+test=kat +seed=12'
# RANDOM_START=N starts the design from random values instead of unknown ones.
TEST ?= +test=workload +seed=1
sim stress: private RTL_FILES := $(SOURCE_FILES)
sim:
	$(call simulate,$(TEST) $(BENCH_PERIOD))

# Seeded random stress of the scheduler, outside CI. Batch n has seed STRESS_SEED + n,
# and the batches are shared out over STRESS_JOBS simulations with a log each.
STRESS_SEED ?= 1
STRESS_COUNT ?= 60
STRESS_JOBS ?= 1
.PHONY: stress
stress:
	python3 scripts/stress.py --simulate "$(STRESS_SIMULATE) $(BENCH_PERIOD)" --seed $(STRESS_SEED) --count $(STRESS_COUNT) \
		--jobs $(STRESS_JOBS) --out $(BUILD)/stress

# The scheduling model against the tree's RTL: CYCLES and COMPRESSIONS of every batch of
# model/shapes_1_2.txt, with release 1.2's policy, which releases 1.3 to 1.5 keep
MODEL_POLICY ?= names,rel11,spread11,parentfirst,ctx8,spread2,passleaf,hold6,slotleaf
MODEL_JOBS ?= 4
.PHONY: schedule-check
schedule-check: private RTL_FILES := $(SOURCE_FILES)
schedule-check:
	python3 scripts/model_vs_rtl.py --simulate "$(STRESS_SIMULATE) $(BENCH_PERIOD)" --shapes-file model/shapes_1_2.txt \
		--policy $(MODEL_POLICY) --jobs $(MODEL_JOBS) --out $(BUILD)/schedule_check

clean:
	rm -rf $(SYNTH_DIR) $(LAYOUT_DIR) $(STAMPS) $(BUILD)/equivalence_synth $(BUILD)/equivalence_place
