# Hand-off views of the final layout for the cluster, included by the Makefile after flow/route.mk

HANDOFF_DIR := $(BUILD)/handoff

# Views of release 1.1, the ECO's final layout
HANDOFF_FINAL ?= $(ECO_FINAL)
HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/$(TOP),.lef _ss.lib _ff.lib _shift_ss.lib _shift_ff.lib .sdc .spef .v .gds) \
	$(addprefix $(HANDOFF_DIR)/constraints/,$(notdir $(SDC_FILES)))

# Nominal supply of each corner's cell libraries, which the timing model must carry
HANDOFF_VOLTAGE_ss := 0.63
HANDOFF_VOLTAGE_ff := 0.77

# Clock of each scan chain's ports in shift, by bit range, and of the scan enable
HANDOFF_SCAN_CLOCKS := clk=0-14 pclk=15
HANDOFF_SCAN_ENABLE := scan_en=clk

# Views written by the layout tool: $(1) view, $(2) file, $(3) further scripts, $(4) the
# constraints of scan shift mode where the view is timed in that mode. Each runs in a
# session of its own, in a folder of its own under the hand-off folder.
define handoff_rule
$(STAMPS)/handoff_$(1): $(HANDOFF_FINAL).odb FORCE
	$$(call stamp,$(HANDOFF_FINAL).def $(HANDOFF_FINAL).spef flow/handoff.tcl flow/common.tcl $(3) $(SDC_FILES) tools/tools.mk,$$(LAYOUT_SETTINGS) view=$(1)$(if $(4), sdc=$(4) scan=$(HANDOFF_SCAN_CLOCKS)))

$(HANDOFF_DIR)/$(2): private LAYOUT_DIR := $(HANDOFF_DIR)/$(1)
$(HANDOFF_DIR)/$(2): private export HANDOFF_VIEW := $(1)
$(HANDOFF_DIR)/$(2): private export HANDOFF_OUT := $(HANDOFF_DIR)/$(2)
$(HANDOFF_DIR)/$(2): private export HANDOFF_DB := $(HANDOFF_FINAL).odb
$(HANDOFF_DIR)/$(2): private export HANDOFF_SPEF := $(HANDOFF_FINAL).spef
$(HANDOFF_DIR)/$(2): private export HANDOFF_SDC := $(4)
$(HANDOFF_DIR)/$(2): private export HANDOFF_SCAN := $(if $(4),$(HANDOFF_SCAN_CLOCKS))
$(HANDOFF_DIR)/$(2): $(STAMPS)/handoff_$(1)
	rm -f $$@
	$$(call layout_stage,handoff)
	grep -h '^handoff: $(1) written' $$(LAYOUT_DIR)/handoff.log
	test -s $$@
endef

$(eval $(call handoff_rule,lef,$(TOP).lef))
$(eval $(call handoff_rule,sdc,$(TOP).sdc))
$(eval $(call handoff_rule,ss,$(TOP)_ss.lib))
$(eval $(call handoff_rule,ff,$(TOP)_ff.lib))
$(eval $(call handoff_rule,block_ss,block_ss/figures.txt,scripts/block_figures.tcl))
$(eval $(call handoff_rule,block_ff,block_ff/figures.txt,scripts/block_figures.tcl))
$(eval $(call handoff_rule,shift_ss,$(TOP)_shift_ss.lib,,$(SDC_SHIFT)))
$(eval $(call handoff_rule,shift_ff,$(TOP)_shift_ff.lib,,$(SDC_SHIFT)))
$(eval $(call handoff_rule,block_shift_ss,block_shift_ss/figures.txt,scripts/block_figures.tcl,$(SDC_SHIFT)))
$(eval $(call handoff_rule,block_shift_ff,block_shift_ff/figures.txt,scripts/block_figures.tcl,$(SDC_SHIFT)))

# Models against the block
# Each model's arc for the worst path of every interface, read at the block's own
# slews and loads, must be within 5 ps of the block's own timing of that path, or
# within the range that the integration notes give for it.
BLOCK_FIGURES := $(HANDOFF_DIR)/block_ss/figures.txt $(HANDOFF_DIR)/block_ff/figures.txt

$(HANDOFF_DIR)/model_check.txt: $(HANDOFF_DIR)/$(TOP)_ss.lib $(HANDOFF_DIR)/$(TOP)_ff.lib $(BLOCK_FIGURES) \
		scripts/handoff_figures.py $(SDC_FILES) doc/integration.rst
	python3 scripts/handoff_figures.py model --ss-model $(HANDOFF_DIR)/$(TOP)_ss.lib --ff-model $(HANDOFF_DIR)/$(TOP)_ff.lib \
		--ss-block $(HANDOFF_DIR)/block_ss/figures.txt --ff-block $(HANDOFF_DIR)/block_ff/figures.txt \
		--sdc $(SDC_FILES) --explained doc/integration.rst --out $@

# The shift models take the same check, and must carry the setup and hold arcs of
# every scan input and of scan_en, and both clock-to-output arcs of every scan output.
SHIFT_FIGURES := $(HANDOFF_DIR)/block_shift_ss/figures.txt $(HANDOFF_DIR)/block_shift_ff/figures.txt

$(HANDOFF_DIR)/model_check_shift.txt: $(HANDOFF_DIR)/$(TOP)_shift_ss.lib $(HANDOFF_DIR)/$(TOP)_shift_ff.lib \
		$(SHIFT_FIGURES) scripts/handoff_figures.py $(SDC_FILES) doc/integration.rst
	python3 scripts/handoff_figures.py model --mode shift \
		--ss-model $(HANDOFF_DIR)/$(TOP)_shift_ss.lib --ff-model $(HANDOFF_DIR)/$(TOP)_shift_ff.lib \
		--ss-block $(HANDOFF_DIR)/block_shift_ss/figures.txt --ff-block $(HANDOFF_DIR)/block_shift_ff/figures.txt \
		--scan $(HANDOFF_SCAN_CLOCKS) --scan-enable $(HANDOFF_SCAN_ENABLE) \
		--sdc $(SDC_FILES) --explained doc/integration.rst --out $@

# Insertion delay of the block's clock trees at both corners
$(HANDOFF_DIR)/$(TOP)_clocks.txt: $(BLOCK_FIGURES) scripts/handoff_figures.py
	python3 scripts/handoff_figures.py clocks \
		--ss-block $(HANDOFF_DIR)/block_ss/figures.txt --ff-block $(HANDOFF_DIR)/block_ff/figures.txt --out $@

model-check: $(HANDOFF_DIR)/model_check.txt $(HANDOFF_DIR)/model_check_shift.txt
clock-figures: $(HANDOFF_DIR)/$(TOP)_clocks.txt
.PHONY: model-check clock-figures

# Checks of the written views
# The abstract must carry both supplies, each model of either mode its own corner's
# supply, and the constraints behind a model no driving cell.
$(HANDOFF_DIR)/checked: $(filter %.lef %.lib,$(HANDOFF_VIEWS))
	grep -q '^MACRO $(TOP)$$' $(HANDOFF_DIR)/$(TOP).lef
	for pin in VDD VSS clk pclk rst_n presetn scan_en; do \
		grep -q "^ *PIN $$pin$$" $(HANDOFF_DIR)/$(TOP).lef || { echo "$(TOP).lef: no pin $$pin"; exit 1; }; \
	done
	grep -A4 '^ *PIN VDD$$' $(HANDOFF_DIR)/$(TOP).lef | grep -q 'LAYER M9'
	grep -A4 '^ *PIN VSS$$' $(HANDOFF_DIR)/$(TOP).lef | grep -q 'LAYER M9'
	for view in ss ff shift_ss shift_ff; do \
		lib=$(HANDOFF_DIR)/$(TOP)_$$view.lib; \
		grep -q "^library ($(TOP)_$$view)" $$lib; \
		grep -q 'cell ("$(TOP)")' $$lib; \
		voltage=$$(sed -n 's/^ *nom_voltage : \([0-9.]*\);/\1/p' $$lib); \
		case $$view in *ss) want=$(HANDOFF_VOLTAGE_ss);; *ff) want=$(HANDOFF_VOLTAGE_ff);; esac; \
		test "$$voltage" = "$$want" || { echo "$$lib: nom_voltage $$voltage, expected $$want"; exit 1; }; \
		ls $(HANDOFF_DIR)/$$view/constraints/*.sdc > /dev/null; \
		if grep -H set_driving_cell $(HANDOFF_DIR)/$$view/constraints/*.sdc; then exit 1; fi; \
	done
	touch $@

# Copies of the final layout and of the constraints
# The extraction rules have one corner, so one SPEF serves both models.
$(HANDOFF_DIR)/$(TOP).v: $(HANDOFF_FINAL).odb
	@mkdir -p $(@D)
	cp $(HANDOFF_FINAL).v $@

$(HANDOFF_DIR)/$(TOP).spef: $(HANDOFF_FINAL).odb
	@mkdir -p $(@D)
	cp $(HANDOFF_FINAL).spef $@

$(HANDOFF_DIR)/$(TOP).gds: $(HANDOFF_FINAL).gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/constraints/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

handoff: $(HANDOFF_VIEWS) $(HANDOFF_DIR)/checked $(HANDOFF_DIR)/model_check.txt $(HANDOFF_DIR)/model_check_shift.txt \
	$(HANDOFF_DIR)/$(TOP)_clocks.txt
.PHONY: handoff
