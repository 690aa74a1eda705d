# Release 1.2, laid out anew from the tree, included by the Makefile

# Release 1.2 adds a context entry and changes the scheduler, too much for an ECO on the
# routed database. Its RTL is the tree's, and it runs through release 1.0's whole flow in
# a make of its own with the build folder $(REL12_DIR). The floorplan, grid and trunk
# scripts are the release's, so the outline, pins, macros, grid and clock entry come out
# as in release 1.0.
REL12_DIR := $(BUILD)/rel12
REL12_SIGNOFF_CONFIG ?= signoff/caribou_mtb_12.toml

# Release 1.0's targets on the tree
# Synthesis, every layout stage, the GDS, the own checks and the hand-off views keep
# their rules and take their paths from BUILD, so each lands under $(REL12_DIR).
# The recipes name $(MAKE) themselves, so that make -n and the job server reach the inner make.
# Its thread count is fixed, because the layout depends on it. Given on the command line,
# it holds for the routing stages too.
REL12_THREADS ?= 4
REL12_ARGS = --no-print-directory -f $(firstword $(MAKEFILE_LIST)) BUILD=$(REL12_DIR) THREADS=$(REL12_THREADS) \
	RTL_FILES="$(SOURCE_FILES)" RELEASE_SOURCE_READY= HANDOFF_FINAL=$(REL12_DIR)/layout/final

.PHONY: release-1.2-synth release-1.2-place release-1.2-gds release-1.2-checks \
	release-1.2-equivalence release-1.2-handoff release-1.2-signoff-inputs signoff-1.2
release-1.2-synth:
	$(MAKE) $(REL12_ARGS) synth

release-1.2-place:
	$(MAKE) $(REL12_ARGS) place

release-1.2-gds:
	$(MAKE) $(REL12_ARGS) gds

# Own checks as release 1.0's, and its macros and clock entry kept
REL12_SAME_FLOORPLAN = python3 scripts/same_floorplan.py --start $(FINAL).def --final $(REL12_DIR)/layout/final.def

release-1.2-checks: $(FINAL).odb
	$(MAKE) $(REL12_ARGS) -k check-final own-checks
	$(REL12_SAME_FLOORPLAN)

release-1.2-equivalence:
	$(MAKE) $(REL12_ARGS) equivalence-place

release-1.2-handoff:
	$(MAKE) $(REL12_ARGS) handoff

# Sign-off reads release 1.0's final DEF as the start of its frozen check.
release-1.2-signoff-inputs: $(FINAL).odb release-1.2-gds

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

# Simulation and stress of the tree, as make sim and make stress:
# make release-1.2-sim TEST='+test=shape +seed=1 +shapes=6_256x7_4_128'
release-1.2-sim release-1.2-stress: private RTL_FILES := $(SOURCE_FILES)

release-1.2-sim:
	$(call simulate,$(TEST))

release-1.2-stress:
	python3 scripts/stress.py --simulate "$(STRESS_SIMULATE)" --seed $(STRESS_SEED) --count $(STRESS_COUNT) \
		--jobs $(STRESS_JOBS) --out $(REL12_DIR)/stress

.PHONY: release-1.2-sim release-1.2-stress

# The sign-off command's checks that need no layout, for CI
REL12_SIGNOFF_CI_CHECKS ?= lock,design,bench,coverage,mutants
rel12-signoff-ci:
	signoff run $(REL12_SIGNOFF_CONFIG) -j $(THREADS) --out $(BUILD)/signoff/rel12_ci --only $(REL12_SIGNOFF_CI_CHECKS)
.PHONY: rel12-signoff-ci

# Picture of the final layout, drawn as release 1.1's, for the README
$(REL12_DIR)/layout/layout.png: $(REL12_DIR)/layout/final.gds flow/picture_gds.py
	klayout -zz -r flow/picture_gds.py -rd gds=$(REL12_DIR)/layout/final.gds -rd def_file=$(REL12_DIR)/layout/final.def \
		-rd lef="$(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
			$(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef" \
		-rd png=$@ -rd width=1000 > $(REL12_DIR)/layout/layout_picture.log 2>&1 \
		|| { cat $(REL12_DIR)/layout/layout_picture.log; exit 1; }
	cat $(REL12_DIR)/layout/layout_picture.log
	test -s $@

layout-picture: $(REL12_DIR)/layout/layout.png
	cp $< doc/images/layout.png
.PHONY: layout-picture

# The rate bound on every batch of the model search, and the testbench's bound against the
# model's on each
release-1.2-rate-bound: private BENCH_FILES :=
release-1.2-rate-bound: private RTL_FILES :=
release-1.2-rate-bound: private BENCH_INCLUDES :=
release-1.2-rate-bound: private BENCH_TOP := rate_harness
release-1.2-rate-bound:
	python3 model/rate_bound.py check --csv model/search_1_2.csv
	python3 scripts/rate_bound_harness.py --testbench tb/caribou_mtb_tb.sv \
		--csv model/search_1_2.csv --out $(REL12_DIR)/rate_bound \
		--simulate "$(STRESS_SIMULATE)" $(RATE_BOUND_FLAGS)
.PHONY: release-1.2-rate-bound
