# Release 1.2, laid out anew from its rebuilt sources, included by the Makefile

# Release 1.2 adds a context entry and changes the scheduler, too much for an ECO on the
# routed database. Its sources are rebuilt under $(REL12_DIR) from the tree with release
# 1.3's patch taken back (flow/releases.mk), and they run through release 1.0's whole
# flow in a make of its own with the build folder $(REL12_DIR). The floorplan, grid and
# trunk scripts are the release's, so the outline, pins, macros, grid and clock entry come
# out as in release 1.0.
REL12_DIR := $(BUILD)/rel12
REL12_SOURCE := $(REL12_DIR)/source
REL12_RTL_FILES := $(addprefix $(REL12_SOURCE)/,$(SOURCE_FILES))
REL12_SIGNOFF_CONFIG ?= signoff/caribou_mtb_12.toml

$(eval $(call release_source,$(REL12_DIR),$(PATCH_1_3)))
$(eval $(call release_design,$(REL12_DIR)/design.json,$(REL12_SOURCE),eco/release_1_2_bench.json))

# Release 1.0's targets on the copy
# Synthesis, every layout stage, the GDS, the own checks and the hand-off views keep
# their rules and take their paths from BUILD, so each lands under $(REL12_DIR).
# The recipes name $(MAKE) themselves, so that make -n and the job server reach the inner make.
# Its thread count is fixed, because the layout depends on it. Given on the command line,
# it holds for the routing stages too.
REL12_THREADS ?= 4
REL12_ARGS = --no-print-directory -f $(firstword $(MAKEFILE_LIST)) BUILD=$(REL12_DIR) THREADS=$(REL12_THREADS) \
	RTL_FILES="$(REL12_RTL_FILES)" RELEASE_SOURCE_READY= HANDOFF_FINAL=$(REL12_DIR)/layout/final

.PHONY: release-1.2-synth release-1.2-place release-1.2-gds release-1.2-checks \
	release-1.2-equivalence release-1.2-handoff release-1.2-signoff-inputs signoff-1.2
release-1.2-synth: $(REL12_SOURCE)/applied
	$(MAKE) $(REL12_ARGS) synth

release-1.2-place: $(REL12_SOURCE)/applied
	$(MAKE) $(REL12_ARGS) place

release-1.2-gds: $(REL12_SOURCE)/applied
	$(MAKE) $(REL12_ARGS) gds

# Own checks as release 1.0's, and its macros and clock entry kept
REL12_SAME_FLOORPLAN = python3 scripts/same_floorplan.py --start $(FINAL).def --final $(REL12_DIR)/layout/final.def

release-1.2-checks: $(REL12_SOURCE)/applied $(FINAL).odb
	$(MAKE) $(REL12_ARGS) -k check-final own-checks
	$(REL12_SAME_FLOORPLAN)

release-1.2-equivalence: $(REL12_SOURCE)/applied
	$(MAKE) $(REL12_ARGS) equivalence-place

release-1.2-handoff: $(REL12_SOURCE)/applied
	$(MAKE) $(REL12_ARGS) handoff

# Sign-off reads release 1.0's final DEF as the start of its frozen check.
release-1.2-signoff-inputs: $(REL12_DIR)/design.json $(FINAL).odb release-1.2-gds

# The sign-off command and the inner make stand on lines of their own, because make -n
# runs every line that names $(MAKE). Every part runs even when an earlier one fails, and
# any failure fails the target.
signoff-1.2: release-1.2-signoff-inputs
	rm -f $(REL12_DIR)/signoff.failed
	signoff run $(REL12_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/rel12 $(SIGNOFF_FLAGS) \
		|| touch $(REL12_DIR)/signoff.failed
	$(MAKE) $(REL12_ARGS) -k check-final own-checks handoff || touch $(REL12_DIR)/signoff.failed
	$(REL12_SAME_FLOORPLAN) || touch $(REL12_DIR)/signoff.failed
	test ! -e $(REL12_DIR)/signoff.failed

# Simulation and stress of the copy, as make sim and make stress do for the tree:
# make release-1.2-sim TEST='+test=shape +seed=1 +shapes=6_256x7_4_128'
release-1.2-sim release-1.2-stress: private RTL_FILES := $(REL12_RTL_FILES)
release-1.2-sim release-1.2-stress: private BENCH_FILES := $(REL12_SOURCE)/tb/caribou_mtb_tb.sv $(wildcard tb/models/*.v)
release-1.2-sim release-1.2-stress: private BENCH_INCLUDES := $(REL12_SOURCE)/tb

release-1.2-sim: $(REL12_SOURCE)/applied
	$(call simulate,$(TEST))

release-1.2-stress: $(REL12_SOURCE)/applied
	python3 scripts/stress.py --simulate "$(STRESS_SIMULATE)" --seed $(STRESS_SEED) --count $(STRESS_COUNT) \
		--jobs $(STRESS_JOBS) --out $(REL12_DIR)/stress

.PHONY: release-1.2-sim release-1.2-stress

# The sign-off command's checks that need no layout, for CI
REL12_SIGNOFF_CI_CHECKS ?= lock,design
rel12-signoff-ci: $(REL12_DIR)/design.json
	signoff run $(REL12_SIGNOFF_CONFIG) -j $(THREADS) --out $(BUILD)/signoff/rel12_ci --only $(REL12_SIGNOFF_CI_CHECKS)
.PHONY: rel12-signoff-ci

# Picture of the final layout, drawn as release 1.1's
$(REL12_DIR)/layout/layout.png: $(REL12_DIR)/layout/final.gds flow/picture_gds.py
	klayout -zz -r flow/picture_gds.py -rd gds=$(REL12_DIR)/layout/final.gds -rd def_file=$(REL12_DIR)/layout/final.def \
		-rd lef="$(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
			$(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef" \
		-rd png=$@ -rd width=1000 > $(REL12_DIR)/layout/layout_picture.log 2>&1 \
		|| { cat $(REL12_DIR)/layout/layout_picture.log; exit 1; }
	cat $(REL12_DIR)/layout/layout_picture.log
	test -s $@

layout-picture-1.2: $(REL12_DIR)/layout/layout.png
.PHONY: layout-picture-1.2
