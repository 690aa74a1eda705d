# Clock tree, routing, ECO and the final layout, included by the Makefile

# The router runs on a fixed number of threads, because its result depends on it.
ROUTE_THREADS ?= 8
FINAL := $(LAYOUT_DIR)/final
GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)

$(eval $(call layout_rule,6_cts,$(PLACED).odb,cts,flow/corners.tcl flow/scan_reorder.tcl))
$(eval $(call layout_rule,7_cts_repair,$(LAYOUT_DIR)/6_cts.odb,cts_repair,flow/corners.tcl))
$(eval $(call layout_rule,8_groute,$(LAYOUT_DIR)/7_cts_repair.odb,groute,flow/corners.tcl))
$(eval $(call layout_rule,9_droute,$(LAYOUT_DIR)/8_groute.odb,droute,flow/corners.tcl))
$(eval $(call layout_rule,10_eco,$(LAYOUT_DIR)/9_droute.odb,eco,flow/corners.tcl))
$(eval $(call layout_rule,final,$(LAYOUT_DIR)/10_eco.odb,final,flow/corners.tcl))

$(STAMPS)/9_droute $(LAYOUT_DIR)/9_droute.odb $(STAMPS)/10_eco $(LAYOUT_DIR)/10_eco.odb $(STAMPS)/final $(FINAL).odb: private THREADS := $(ROUTE_THREADS)

# GDS of the final DEF with the cell layouts
# The memories have no layout in the kit, so they stay empty cells.
GDS_SETTINGS = platform=$(PLATFORM_DIR)
$(STAMPS)/final_gds: $(FINAL).odb FORCE
	$(call stamp,$(FINAL).def flow/gds_merge.py,$(GDS_SETTINGS))

$(FINAL).gds: $(STAMPS)/final_gds
	$(GDS_PYTHON) flow/gds_merge.py --def $(FINAL).def --top $(TOP) \
		--tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
			$(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
			$(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
		--gds $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
		--allow-empty fakeram --out $@ > $(LAYOUT_DIR)/gds_merge.log 2>&1 \
		|| { tail -5 $(LAYOUT_DIR)/gds_merge.log; exit 1; }
	cat $(LAYOUT_DIR)/gds_merge.log

# Own checks of the final layout
# Insertion delay at every sink in both modes, clock slew where the SDC bounds it,
# and the SLVT share
$(STAMPS)/check_final: $(FINAL).odb FORCE
	$(call stamp,$(FINAL).odb $(FINAL).def $(SDC_FILES) scripts/check_clock_tree.tcl scripts/slvt_share.py flow/common.tcl flow/corners.tcl,$(LAYOUT_SETTINGS))

$(FINAL).checked: $(STAMPS)/check_final
	$(if $(value clock_tree_check),,$(error clock_tree_check is not defined in tools/tools.mk))
	$(call clock_tree_check,$(FINAL).odb,$(SDC_FUNC),$(FINAL).clock_func.log,1)
	$(call clock_tree_check,$(FINAL).odb,$(SDC_SHIFT),$(FINAL).clock_shift.log,1)
	python3 scripts/slvt_share.py $(FINAL).def
	touch $@

# Hold buffers by endpoint class, and the memories' input and read timing, of the
# final layout (run records)
$(FINAL)_hold.rpt: $(FINAL).odb scripts/hold_buffers.tcl scripts/memory_timing.tcl flow/common.tcl flow/corners.tcl
	$(call layout_report,scripts/hold_buffers.tcl,$(FINAL).odb,$(FINAL).spef,$(FINAL)_hold_buffers.log)
	$(call layout_report,scripts/memory_timing.tcl,$(FINAL).odb,$(FINAL).spef,$(FINAL)_memory_timing.log)
	grep -h -E '^(hold_buffers|memory_timing):' $(FINAL)_hold_buffers.log $(FINAL)_memory_timing.log > $@
	cat $@

hold-report: $(FINAL)_hold.rpt
.PHONY: hold-report

# Picture of the routed layout
$(LAYOUT_DIR)/routed.png: $(FINAL).odb flow/picture.tcl flow/common.tcl
	LAYOUT_DIR=$(LAYOUT_DIR) PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(FINAL).def PICTURE_FILE=$@ \
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/picture.tcl > $(LAYOUT_DIR)/routed_picture.log 2>&1
	test -s $@

.PHONY: cts groute droute eco final gds check-final
cts: $(LAYOUT_DIR)/7_cts_repair.odb
groute: $(LAYOUT_DIR)/8_groute.odb
droute: $(LAYOUT_DIR)/9_droute.odb
eco: $(LAYOUT_DIR)/10_eco.odb
final: $(FINAL).odb
gds: $(FINAL).gds
check-final: $(FINAL).checked

# Picture of the final layout for the README
# The GDS gives the shapes and its DEF the names of the macros, cells and clock nets.
$(LAYOUT_DIR)/layout.png: $(FINAL).gds flow/picture_gds.py
	klayout -zz -r flow/picture_gds.py -rd gds=$(FINAL).gds -rd def_file=$(FINAL).def \
		-rd lef="$(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
			$(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef" \
		-rd png=$@ -rd width=1000 > $(LAYOUT_DIR)/layout_picture.log 2>&1 \
		|| { cat $(LAYOUT_DIR)/layout_picture.log; exit 1; }
	cat $(LAYOUT_DIR)/layout_picture.log
	test -s $@

