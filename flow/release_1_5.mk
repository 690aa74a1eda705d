# Release 1.5, release 1.4 with spare cells for metal-only changes, included by the Makefile

# Release 1.5 is release 1.4's design, constraints and flow with one more stage after the
# first placement, which places clusters of spare cells over the standard-cell area
# (flow/spares.tcl, specification, section Spare cells). The spare flops are stitched
# into the chains with the others. Every other setting is release 1.4's.
REL15_DIR ?= $(BUILD)/rel15
REL15_THREADS ?= 4
REL15_SPARE_CELLS := $(subst $() ,$(comma),$(strip \
	nand2:NAND2x1_ASAP7_75t_R:2 nor2:NOR2x1_ASAP7_75t_R:2 inv:INVx1_ASAP7_75t_R:2 buf:BUFx2_ASAP7_75t_R:1 \
	aoi21:AOI21x1_ASAP7_75t_R:1 oai21:OAI21x1_ASAP7_75t_R:1 aoi22:AOI22x1_ASAP7_75t_R:1 \
	oai22:OAI22x1_ASAP7_75t_R:1 mux:AO22x1_ASAP7_75t_R:1 xor2:XOR2x1_ASAP7_75t_R:1 flop:SDFHx1_ASAP7_75t_R:1))
REL15_SPARE_APB_CELLS := pflop:SDFHx1_ASAP7_75t_R:1
REL15_SPARE_TIED_HIGH := nor2,buf,mux
# The plan's reach is 30 um. Clusters are placed for 27 um, which leaves 3 um for
# legalization and pin offsets.
REL15_SPARE_PITCH ?= 18
REL15_SPARE_REACH ?= 27
REL15_LAYOUT_ENV ?= $(REL14_LAYOUT_ENV) STITCH_START=3_spares SPARE_CELLS=$(REL15_SPARE_CELLS) \
	SPARE_APB_CELLS=$(REL15_SPARE_APB_CELLS) SPARE_APB_CLOCK=pclk SPARE_TIED_HIGH=$(REL15_SPARE_TIED_HIGH) \
	SPARE_PITCH=$(REL15_SPARE_PITCH) SPARE_REACH=$(REL15_SPARE_REACH) SPARE_NEAR=4 SPARE_SPACING=5
REL15_ARGS = --no-print-directory -f $(firstword $(MAKEFILE_LIST)) BUILD=$(REL15_DIR) THREADS=$(REL15_THREADS) \
	RTL_FILES="$(SOURCE_FILES)" RELEASE_SOURCE_READY= HANDOFF_FINAL=$(REL15_DIR)/layout/final \
	SDC_FUNC=$(REL14_SDC_FUNC) SYNTH_CLOCK_GATING=$(REL13_CLOCK_GATING) SYNTH_EFFORT=$(REL14_SYNTH_EFFORT) \
	STITCH_START=3_spares LAYOUT_ENV="$(REL15_LAYOUT_ENV)" EQUIV_GOLDEN_X=dont_care EQUIV_SPARES=1 \
	FLOORPLAN_CHECK_FLAGS="--frozen-outline --spares $(REL15_DIR)/layout/3_spares.def"

.PHONY: release-1.5-synth release-1.5-spares release-1.5-place release-1.5-groute release-1.5-gds
release-1.5-synth:
	$(MAKE) $(REL15_ARGS) synth

release-1.5-spares:
	$(MAKE) $(REL15_ARGS) $(REL15_DIR)/layout/3_spares.odb

release-1.5-place:
	$(MAKE) $(REL15_ARGS) place

release-1.5-groute:
	$(MAKE) $(REL15_ARGS) groute

release-1.5-gds:
	$(MAKE) $(REL15_ARGS) gds

release-1.5-equivalence:
	$(MAKE) $(REL15_ARGS) equivalence-place

release-1.5-hold-report:
	$(MAKE) $(REL15_ARGS) hold-report

release-1.5-handoff:
	$(MAKE) $(REL15_ARGS) handoff

# Spares by kind and cluster, their reach from the registers, and their ties and open
# outputs; it fails on a layout without spares, as in
#   make spare-report SPARE_DEF=build/rel14/layout/final.def
SPARE_DEF ?= $(REL15_DIR)/layout/final.def
spare-report:
	PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/spare_report.py --def $(SPARE_DEF) --out $(basename $(SPARE_DEF))_spares.txt

# Own checks as release 1.4's, and release 1.0's macros and clock entry kept
REL15_SAME_FLOORPLAN = python3 scripts/same_floorplan.py --start $(FINAL).def --final $(REL15_DIR)/layout/final.def

release-1.5-checks: $(FINAL).odb
	$(MAKE) $(REL15_ARGS) -k check-final own-checks hold-report
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) spare-report
	$(REL15_SAME_FLOORPLAN)

# Sign-off reads release 1.0's final DEF as the start of its frozen check.
REL15_SIGNOFF_CONFIG ?= signoff/caribou_mtb_15.toml
.PHONY: release-1.5-equivalence release-1.5-hold-report release-1.5-handoff release-1.5-checks \
	release-1.5-signoff-inputs signoff-1.5 spare-report
release-1.5-signoff-inputs: $(FINAL).odb release-1.5-gds

# The sign-off command and the inner make stand on lines of their own, because make -n
# runs every line that names $(MAKE). Every part runs even when an earlier one fails, and
# any failure fails the target.
signoff-1.5: release-1.5-signoff-inputs
	rm -f $(REL15_DIR)/signoff.failed
	signoff run $(REL15_SIGNOFF_CONFIG) -D build15=$(REL15_DIR) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/rel15 \
		$(SIGNOFF_FLAGS) || touch $(REL15_DIR)/signoff.failed
	$(MAKE) $(REL15_ARGS) -k check-final own-checks handoff || touch $(REL15_DIR)/signoff.failed
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) scheduler-clear clock-gate-check spare-report \
		|| touch $(REL15_DIR)/signoff.failed
	$(REL15_SAME_FLOORPLAN) || touch $(REL15_DIR)/signoff.failed
	test ! -e $(REL15_DIR)/signoff.failed

# CI: the lock and design checks, as for the other older releases, the flow through
# placement with its checks and both proofs, and the early sign-off on the placed DEF,
# which release 1.6 keeps
REL15_SIGNOFF_CI_CHECKS ?= lock,design
.PHONY: rel15-signoff-ci release-1.5-ci-flow release-1.5-early
rel15-signoff-ci:
	signoff run $(REL15_SIGNOFF_CONFIG) -D build15=$(REL15_DIR) -j $(THREADS) --out $(BUILD)/signoff/rel15_ci \
		--only $(REL15_SIGNOFF_CI_CHECKS)

release-1.5-ci-flow:
	$(MAKE) $(REL15_ARGS) check-place equivalence-place

release-1.5-early: release-1.5-place
	signoff run $(REL15_SIGNOFF_CONFIG) -D build15=$(REL15_DIR) -j $(THREADS) --out $(BUILD)/signoff/rel15_early \
		--early $(REL15_DIR)/layout/5_repair.def

# Picture of release 1.5's final layout for the README, spare clusters marked
layout-picture: $(REL15_DIR)/layout/layout.png
	cp $< doc/images/layout.png
.PHONY: layout-picture
