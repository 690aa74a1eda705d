# Release 1.3, laid out anew from the tree with its power recovery, included by the Makefile

# Release 1.3 gates each memory's clock by its chip enable and holds the level queue's
# write data at zero outside writes. Synthesis turns register enables into clock gates,
# and the tree is built from LVT buffers under an SLVT tap. It runs through release
# 1.0's whole flow in a make of its own with the build folder $(REL13_DIR) (set in
# flow/releases.mk), from its rebuilt copy of the sources, and these settings are off
# for the older releases, whose layouts stay as they were.
REL13_THREADS ?= 4
REL13_CLOCK_GATING := 8
REL13_CLOCK_BUFFERS := $(subst $() ,$(comma),$(strip \
	$(foreach size,2 3 4 4f 5 6f 8 10 12 12f 16f 24,BUFx$(size)_ASAP7_75t_L)))
REL13_LAYOUT_ENV := CLOCK_TAP_CELL=BUFx24_ASAP7_75t_SL CLOCK_BUFFERS=$(REL13_CLOCK_BUFFERS) CLOCK_CHECK_LATE=1
REL13_ARGS = --no-print-directory -f $(firstword $(MAKEFILE_LIST)) BUILD=$(REL13_DIR) THREADS=$(REL13_THREADS) \
	RTL_FILES="$(addprefix $(REL13_SOURCE)/,$(SOURCE_FILES))" RELEASE_SOURCE_READY= \
	HANDOFF_FINAL=$(REL13_DIR)/layout/final \
	SYNTH_CLOCK_GATING=$(REL13_CLOCK_GATING) LAYOUT_ENV="$(REL13_LAYOUT_ENV)" EQUIV_GOLDEN_X=dont_care \
	FLOORPLAN_CHECK_FLAGS=--frozen-outline

.PHONY: release-1.3-synth release-1.3-place release-1.3-gds release-1.3-checks release-1.3-equivalence \
	release-1.3-hold-report
release-1.3-synth: $(REL13_SOURCE)/applied
	$(MAKE) $(REL13_ARGS) synth

release-1.3-place: $(REL13_SOURCE)/applied
	$(MAKE) $(REL13_ARGS) place

release-1.3-gds: $(REL13_SOURCE)/applied
	$(MAKE) $(REL13_ARGS) gds

# Own checks as release 1.0's, and its macros and clock entry kept
REL13_SAME_FLOORPLAN = python3 scripts/same_floorplan.py --start $(FINAL).def --final $(REL13_DIR)/layout/final.def

release-1.3-checks: $(FINAL).odb $(REL13_SOURCE)/applied
	$(MAKE) $(REL13_ARGS) -k check-final own-checks hold-report
	$(REL13_SAME_FLOORPLAN)

# The scheduler reads past the end of its table of level-1 groups, where the RTL gives
# x, so the proof of the synthesized netlist lets the netlist hold any value there
# (EQUIV_GOLDEN_X above).
release-1.3-equivalence: $(REL13_SOURCE)/applied
	$(MAKE) $(REL13_ARGS) equivalence-place

release-1.3-hold-report: $(REL13_SOURCE)/applied
	$(MAKE) $(REL13_ARGS) hold-report

release-1.3-handoff: $(REL13_SOURCE)/applied
	$(MAKE) $(REL13_ARGS) handoff

# Sign-off reads release 1.0's final DEF as the start of its frozen check.
REL13_SIGNOFF_CONFIG ?= signoff/caribou_mtb_13.toml
.PHONY: release-1.3-handoff release-1.3-signoff-inputs signoff-1.3
release-1.3-signoff-inputs: $(FINAL).odb release-1.3-gds $(REL13_DIR)/design.json

# The sign-off command and the inner make stand on lines of their own, because make -n
# runs every line that names $(MAKE). Every part runs even when an earlier one fails, and
# any failure fails the target.
signoff-1.3: release-1.3-signoff-inputs
	rm -f $(REL13_DIR)/signoff.failed
	signoff run $(REL13_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/rel13 $(SIGNOFF_FLAGS) \
		|| touch $(REL13_DIR)/signoff.failed
	$(MAKE) $(REL13_ARGS) -k check-final own-checks handoff || touch $(REL13_DIR)/signoff.failed
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) scheduler-clear clock-gate-check || touch $(REL13_DIR)/signoff.failed
	$(REL13_SAME_FLOORPLAN) || touch $(REL13_DIR)/signoff.failed
	test ! -e $(REL13_DIR)/signoff.failed

# CI: the lock and design checks, as for the other older releases. The flow through
# placement with its checks and both proofs, and the early sign-off on the placed DEF,
# stay as targets of their own.
REL13_SIGNOFF_CI_CHECKS ?= lock,design
.PHONY: rel13-signoff-ci release-1.3-ci-flow release-1.3-early
rel13-signoff-ci: $(REL13_DIR)/design.json
	signoff run $(REL13_SIGNOFF_CONFIG) -j $(THREADS) --out $(BUILD)/signoff/rel13_ci --only $(REL13_SIGNOFF_CI_CHECKS)

release-1.3-ci-flow: $(REL13_SOURCE)/applied
	$(MAKE) $(REL13_ARGS) check-place equivalence-place

release-1.3-early: release-1.3-place
	signoff run $(REL13_SIGNOFF_CONFIG) -j $(THREADS) --out $(BUILD)/signoff/rel13_early --early $(REL13_DIR)/layout/5_repair.def
