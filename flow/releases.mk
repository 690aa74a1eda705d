# Sources of the older releases, included by the Makefile

# rtl/, tb/, tests/ and design.json hold the newest release. Each patch in eco/ goes from
# one release to the next, so an older release is rebuilt in a copy of rtl/, tb/ and
# tests/ by taking the later patches back, newest first.
PATCH_1_1 := eco/rate_fix.patch
PATCH_1_2 := eco/spread_pool.patch
PATCH_1_3 := eco/power_gating.patch

# Copy of the tree with patches taken back: $(1) folder, $(2) patches, newest first
define release_source
$(1)/stamps/source: FORCE
	$$(call stamp,$(2) $$(shell git ls-files rtl tb tests),)

$(1)/source/applied: $(1)/stamps/source
	rm -rf $(1)/source
	mkdir -p $(1)/source
	cp -r rtl tb tests $(1)/source/
	for patch in $(2); do patch -p1 --reverse --batch -d $(1)/source < $$$$patch; done
	touch $$@
endef

# Design description of a rebuilt copy for sign-off: the tree's, with the RTL, testbench
# and test inputs taken from the copy, the bench runs of a file in eco/, and clk and the
# flow's constraints of the 1.0 GHz releases (up to release 1.3).
# $(1) description, $(2) the copy, $(3) bench runs
RELEASE_CLK_PERIOD_NS := 1.0
define release_design
$(1): $(2)/applied design.json $(3)
	python3 -c 'import json, sys; \
		source = sys.argv[2]; design = json.load(open("design.json")); \
		design["files"] = [source + "/" + name for name in design["files"]]; \
		bench = design["bench"]; \
		bench["plusargs"] = json.load(open(sys.argv[3]))["plusargs"]; \
		bench.update({key: [source + "/" + name for name in bench[key]] for key in ("files", "inc", "data")}); \
		period = float(sys.argv[4]); \
		design["clocks"] = [dict(clock, period_ns=period, target_ns=period) if clock["port"] == "clk" else clock \
			for clock in design["clocks"]]; \
		design["flow"]["sdc"] = ["constraints/caribou_mtb_func.sdc"]; \
		json.dump(design, open(sys.argv[1], "w"), indent=2)' $$@ $(2) $(3) $(RELEASE_CLK_PERIOD_NS)
endef

# Release 1.0
# Its database stays at the top of the build folder, where release 1.1's ECO and the
# frozen checks of the later releases find it, so the top-level flow targets build it.
REL10_DIR := $(BUILD)/rel10
REL10_SOURCE := $(REL10_DIR)/source
$(eval $(call release_source,$(REL10_DIR),$(PATCH_1_3) $(PATCH_1_2) $(PATCH_1_1)))
$(eval $(call release_design,$(REL10_DIR)/design.json,$(REL10_SOURCE),eco/release_1_0_bench.json))

.PHONY: release-1.0-source
release-1.0-source: $(REL10_SOURCE)/applied $(REL10_DIR)/design.json

# Release 1.3
# Release 1.4 changes no source, so release 1.3's copy is the tree's own.
REL13_DIR := $(BUILD)/rel13
REL13_SOURCE := $(REL13_DIR)/source
$(eval $(call release_source,$(REL13_DIR),))
$(eval $(call release_design,$(REL13_DIR)/design.json,$(REL13_SOURCE),eco/release_1_3_bench.json))

.PHONY: release-1.3-source
release-1.3-source: $(REL13_SOURCE)/applied $(REL13_DIR)/design.json
