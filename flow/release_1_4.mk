# Release 1.4, the 1.1 GHz speed grade of release 1.3, included by the Makefile

# Release 1.4 is release 1.3's design with the core clock at 909 ps. It runs through
# release 1.0's whole flow in a make of its own with the build folder $(REL14_DIR), with
# release 1.3's clock gating, its own functional constraints and a synthesis of higher
# effort. The tree builder gets LVT buffers of BUFx4 and up below the SLVT tap, since it
# padded gated branches with BUFx2 and BUFx3, and a memory's own clock buffer stands at
# the tree point that feeds it, which may then lie up to 150 um from the memory (run
# record 15).
REL14_DIR ?= $(BUILD)/rel14
REL14_THREADS ?= 4
REL14_SDC_FUNC := constraints/caribou_mtb_func_909.sdc
REL14_SYNTH_EFFORT ?= high
REL14_CLOCK_BUFFERS := $(subst $() ,$(comma),$(strip \
	$(foreach size,4 4f 5 6f 8 10 12 12f 16f 24,BUFx$(size)_ASAP7_75t_L)))
REL14_LAYOUT_ENV ?= CLOCK_TAP_CELL=BUFx24_ASAP7_75t_SL CLOCK_BUFFERS=$(REL14_CLOCK_BUFFERS) \
	MEMORY_CLOCK_BUFFER_AT_POINT=1 MEMORY_CLOCK_REACH=150 CLOCK_CHECK_LATE=1
REL14_ARGS = --no-print-directory -f $(firstword $(MAKEFILE_LIST)) BUILD=$(REL14_DIR) THREADS=$(REL14_THREADS) \
	RTL_FILES="$(SOURCE_FILES)" RELEASE_SOURCE_READY= HANDOFF_FINAL=$(REL14_DIR)/layout/final \
	SDC_FUNC=$(REL14_SDC_FUNC) SYNTH_CLOCK_GATING=$(REL13_CLOCK_GATING) SYNTH_EFFORT=$(REL14_SYNTH_EFFORT) \
	LAYOUT_ENV="$(REL14_LAYOUT_ENV)" EQUIV_GOLDEN_X=dont_care FLOORPLAN_CHECK_FLAGS=--frozen-outline

.PHONY: release-1.4-synth release-1.4-place release-1.4-groute release-1.4-gds
release-1.4-synth:
	$(MAKE) $(REL14_ARGS) synth

release-1.4-place:
	$(MAKE) $(REL14_ARGS) place

release-1.4-groute:
	$(MAKE) $(REL14_ARGS) groute

release-1.4-gds:
	$(MAKE) $(REL14_ARGS) gds

release-1.4-equivalence:
	$(MAKE) $(REL14_ARGS) equivalence-place

release-1.4-hold-report:
	$(MAKE) $(REL14_ARGS) hold-report

release-1.4-handoff:
	$(MAKE) $(REL14_ARGS) handoff

# Own checks as release 1.0's, and its macros and clock entry kept
REL14_SAME_FLOORPLAN = python3 scripts/same_floorplan.py --start $(FINAL).def --final $(REL14_DIR)/layout/final.def

release-1.4-checks: $(FINAL).odb
	$(MAKE) $(REL14_ARGS) -k check-final own-checks hold-report
	$(REL14_SAME_FLOORPLAN)

# Sign-off reads release 1.0's final DEF as the start of its frozen check.
REL14_SIGNOFF_CONFIG ?= signoff/caribou_mtb_14.toml
.PHONY: release-1.4-equivalence release-1.4-hold-report release-1.4-handoff release-1.4-checks \
	release-1.4-signoff-inputs signoff-1.4
release-1.4-signoff-inputs: $(FINAL).odb release-1.4-gds

# The sign-off command and the inner make stand on lines of their own, because make -n
# runs every line that names $(MAKE). Every part runs even when an earlier one fails, and
# any failure fails the target.
signoff-1.4: release-1.4-signoff-inputs
	rm -f $(REL14_DIR)/signoff.failed
	signoff run $(REL14_SIGNOFF_CONFIG) -D build14=$(REL14_DIR) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/rel14 \
		$(SIGNOFF_FLAGS) || touch $(REL14_DIR)/signoff.failed
	$(MAKE) $(REL14_ARGS) -k check-final own-checks handoff || touch $(REL14_DIR)/signoff.failed
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) scheduler-clear clock-gate-check || touch $(REL14_DIR)/signoff.failed
	$(REL14_SAME_FLOORPLAN) || touch $(REL14_DIR)/signoff.failed
	test ! -e $(REL14_DIR)/signoff.failed

# CI: the sign-off command's checks that need no layout, the flow through placement with
# its checks and both proofs, and the early sign-off on the placed DEF
# Once release 1.5 is the newest, CI runs lock and design only here.
REL14_SIGNOFF_CI_CHECKS ?= lock,design
.PHONY: rel14-signoff-ci release-1.4-ci-flow release-1.4-early
rel14-signoff-ci:
	signoff run $(REL14_SIGNOFF_CONFIG) -D build14=$(REL14_DIR) -j $(THREADS) --out $(BUILD)/signoff/rel14_ci \
		--only $(REL14_SIGNOFF_CI_CHECKS)

release-1.4-ci-flow:
	$(MAKE) $(REL14_ARGS) check-place equivalence-place

release-1.4-early: release-1.4-place
	signoff run $(REL14_SIGNOFF_CONFIG) -D build14=$(REL14_DIR) -j $(THREADS) --out $(BUILD)/signoff/rel14_early \
		--early $(REL14_DIR)/layout/5_repair.def

# Picture of a release's final layout, drawn as release 1.1's, with spare clusters where
# there are any; the newest one's goes into the README (layout-picture)
$(BUILD)/%/layout/layout.png: $(BUILD)/%/layout/final.gds flow/picture_gds.py
	klayout -zz -r flow/picture_gds.py -rd gds=$< -rd def_file=$(<:.gds=.def) \
		-rd lef="$(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
			$(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef" \
		-rd png=$@ -rd width=1000 > $(@D)/layout_picture.log 2>&1 \
		|| { cat $(@D)/layout_picture.log; exit 1; }
	cat $(@D)/layout_picture.log
	test -s $@


# Power of the signed-off layout by unit, from the sign-off run's instance table, with the
# memory figures that sign-off adds from the locked limits
POWER_RUN ?= $(BUILD)/signoff/rel15
POWER_NETLIST ?= $(REL15_DIR)/layout/final.v
power-by-unit:
	python3 scripts/power_by_unit.py $(POWER_RUN)/power/instances.tsv $(POWER_NETLIST) \
		$(shell python3 -c 'import tomllib; limits = tomllib.load(open("signoff/caribou_mtb.limits.toml", "rb")); \
			print(" ".join("--macro-mw %s=%s" % item for item in limits["power"]["macro_mw"].items()))') \
		--report $(POWER_RUN)/report.json
.PHONY: power-by-unit

# Failing paths of a layout at release 1.4's clock, by class (run record 15), as in
#   make period-report PERIOD_LAYOUT=build/rel13/layout/final
#   make period-report PERIOD_LAYOUT=build/rel13/layout/5_repair PERIOD_SPEF=
# A placed database is read with ideal clocks. PERIOD_SLACK (ps) takes in the endpoints
# under that slack, for a layout that passes.
PERIOD_LAYOUT ?= $(REL13_DIR)/layout/final
PERIOD_SPEF ?= $(PERIOD_LAYOUT).spef
PERIOD_SDC ?= $(REL14_SDC_FUNC)
PERIOD_SLACK ?= 0
PERIOD_OUT ?= $(PERIOD_LAYOUT)_period
period-report: export REPORT_SDC := $(PERIOD_SDC)
period-report: export REPORT_OUT := $(PERIOD_OUT).tsv
period-report: export REPORT_SLACK_MAX := $(PERIOD_SLACK)
period-report:
	$(call layout_report,scripts/period_paths.tcl,$(PERIOD_LAYOUT).odb,$(PERIOD_SPEF),$(PERIOD_OUT).log)
	grep -h '^period_paths:' $(PERIOD_OUT).log
	python3 scripts/period_classes.py $(PERIOD_OUT).tsv
.PHONY: period-report
