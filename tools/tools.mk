# Team tool command lines, included by the Makefile

GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

# Versions, part of every content stamp
TOOL_VERSIONS = $(GATESYN) --version; $(LAYPNR) --version; $(POPPY) --version; $(EQCHECK) --version

# Synthesis
# A constraint that synthesis cannot apply is only a warning (SDC-002), so the log
# is searched for it.
# SYNTH_CLOCK_GATING, when set, is the fewest register bits that get a clock gate.
# SYNTH_EFFORT, when set, is the build's effort.
SYNTH_CLOCK_GATING ?=
SYNTH_EFFORT ?=
SYNTH_SETTINGS = top=$(TOP) threads=$(THREADS) sdc=$(SDC_FUNC) platform=$(PLATFORM_DIR) \
	$(if $(SYNTH_CLOCK_GATING),clock_gating=$(SYNTH_CLOCK_GATING)) $(if $(SYNTH_EFFORT),effort=$(SYNTH_EFFORT))
define synthesize
	rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/$(TOP).v
	mkdir -p $(SYNTH_DIR)
	SYNTH_OUT=$(SYNTH_DIR) SYNTH_TOP=$(TOP) SYNTH_FILES="$(RTL_FILES)" SYNTH_SDC="$(SDC_FUNC)" \
	SYNTH_THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) SIGNOFF_DIR=$(SIGNOFF_DIR) \
	SYNTH_CLOCK_GATING=$(SYNTH_CLOCK_GATING) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	$(GATESYN) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl 2>&1 | tee $(SYNTH_DIR)/synth.log
	! grep -h 'SDC-002' $(SYNTH_DIR)/synth.log
	grep -h 'FLOW-040' $(SYNTH_DIR)/synth.log
	cat $(SYNTH_DIR)/counts.txt
endef

# Layout: $(1) is the stage script in flow/, run in a fresh session
# LAYOUT_ENV holds NAME=VALUE settings of a release for the layout stages, reports and
# checks, which pass them on to the scripts.
LAYOUT_ENV ?=
LAYOUT_SETTINGS = threads=$(THREADS) sdc=$(SDC_FUNC) platform=$(PLATFORM_DIR) $(LAYOUT_ENV)
define layout_stage
	mkdir -p $(LAYOUT_DIR)
	$(LAYOUT_ENV) PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DIR=$(LAYOUT_DIR) SYNTH_NETLIST=$(SYNTH_NETLIST) \
	FLOW_SDC=$(SDC_FUNC) FLOW_THREADS=$(THREADS) \
	$(LAYPNR) -exit -no_init -no_splash -threads $(THREADS) -log $(LAYOUT_DIR)/$(1).log flow/$(1).tcl > /dev/null \
		|| { tail -20 $(LAYOUT_DIR)/$(1).log; exit 1; }
endef

# Report script on a layout database: $(1) script, $(2) database, $(3) SPEF, $(4) log
define layout_report
	$(LAYOUT_ENV) REPORT_DB=$(2) REPORT_SPEF=$(3) HOLD_DB=$(2) PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DIR=$(LAYOUT_DIR) \
	$(LAYPNR) -exit -no_init -no_splash -threads $(THREADS) -log $(4) $(1) > /dev/null \
		|| { tail -20 $(4); exit 1; }
endef

# Checks on a layout database: $(1) database, $(2) SDC, $(3) log, $(4) 1 to judge the
# timing gaps too. A constraint that names nothing shows only as a warning of the
# timer, so its log is searched.
define layout_check
	$(LAYOUT_ENV) CHECK_DB=$(1) CHECK_SDC=$(2) CHECK_TIMING=$(4) PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DIR=$(LAYOUT_DIR) \
	$(LAYPNR) -exit -no_init -no_splash -threads $(THREADS) -log $(3) scripts/check_layout.tcl > /dev/null \
		|| { grep -h -E "check_layout|ERROR" $(3); exit 1; }
	! grep -h -E '^\[(ERROR|WARNING) (STA|ORD|ODB)-[0-9]+\].*(not found|no matches|matches nothing|does nothing)' $(3)
	! grep -h '^\[ERROR' $(3)
endef

# Clock tree of a routed database: $(1) database, $(2) SDC, $(3) log, $(4) 1 to fail
# on sinks that see no clock
define clock_tree_check
	$(LAYOUT_ENV) CHECK_DB=$(1) CHECK_SDC=$(2) CHECK_UNCLOCKED=$(4) PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DIR=$(LAYOUT_DIR) \
	$(LAYPNR) -exit -no_init -no_splash -threads $(THREADS) -log $(3) scripts/check_clock_tree.tcl > /dev/null \
		|| { grep -h -E "check_clock_tree|ERROR" $(3); exit 1; }
	grep -h 'check_clock_tree:' $(3)
endef

# Netlist of a layout database for equivalence, without the taps and fillers and,
# with $(3) set, without the scan outputs that the stitched chains drive
define layout_netlist
	NETLIST_DB=$(1) NETLIST_OUT=$(2) DROP_PORTS="$(3)" DROP_SPARES=$(EQUIV_SPARES) PLATFORM_DIR=$(PLATFORM_DIR) \
	$(LAYPNR) -exit -no_init -no_splash -threads $(THREADS) -log $(2).log tools/layout_netlist.tcl > /dev/null
endef

# Equivalence
# Every threshold voltage's sequential cells are listed, since layout repair may
# resize a scan flop into another one.
EQUIV_LIBERTY = $(foreach vt,LVT RVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
	$(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
	$(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
EQUIV_BUDGET ?= 900
comma := ,

# Job from a template: $(1) folder, $(2) template, $(3) held inputs. The checker
# refuses symbolic links in its paths and inputs in its own folder, so it runs in
# the resolved folder with its inputs one level down. Only exit 0 passes.
define equiv_run
	@sed -e "s|@TOP@|$(TOP)|g" \
		-e "s|@LIBERTY@|$(subst $() ,$(comma) ,$(foreach lib,$(EQUIV_LIBERTY),'$(lib)'))|" \
		-e "s|@CONSTANTS@|$(3)|" -e "s|@THREADS@|$(THREADS)|" -e "s|@BUDGET@|$(EQUIV_BUDGET)|" \
		$(2) > $(1)/job.yaml
	folder="$$(realpath $(1))"; status=0; \
		cd "$$folder" && $(EQCHECK) --config job.yaml > run.log 2>&1 || status=$$?; \
		grep -h 'Verdict' "$$folder/run.log" || tail -5 "$$folder/run.log"; exit $$status
endef

# Synthesized netlist against the RTL: $(1) folder, $(2) reference of the
# synthesis run, $(3) netlist, $(4) its inner stages as hints. Keys that the hints
# name as needed (clock_gates: as_enables after clock gating) join the job. Where the
# RTL gives x, such as a read past the end of an array, EQUIV_GOLDEN_X=dont_care lets
# the netlist hold any value there; free asks for one value that fits every x.
EQUIV_GOLDEN_X ?= free
EQUIV_RTL_SETTINGS = golden_x=$(EQUIV_GOLDEN_X)
# A layout with spare cells (EQUIV_SPARES=1) leaves them out of the netlist for the
# layout proof (tools/layout_netlist.tcl).
EQUIV_SPARES ?=
# Inputs of each job besides the netlists, for the content stamps
EQUIV_RTL_INPUTS = tools/eqcheck_rtl.yaml.in tools/tools.mk
EQUIV_LAYOUT_INPUTS = tools/eqcheck_layout.yaml.in tools/tools.mk

define equiv_rtl
	rm -rf $(1)
	mkdir -p $(1)/in
	cp $(2) $(1)/in/reference.v
	cp $(2).boxes $(1)/in/reference.v.boxes
	cp $(3) $(1)/in/netlist.v
	cp -r $(4) $(1)/in/stages
	sed -n 's/^# the job needs //p' $(1)/in/stages/hints.lec > $(1)/in/keys.yaml
	sed -e '/^hints:/r $(1)/in/keys.yaml' -e 's/^golden_x: .*/golden_x: $(EQUIV_GOLDEN_X)/' \
		tools/eqcheck_rtl.yaml.in > $(1)/in/job.yaml.in
	$(call equiv_run,$(1),$(1)/in/job.yaml.in,)
endef

# Layout netlist against the synthesized one, register by register, with scan
# held off: $(1) folder, $(2) synthesized netlist, $(3) layout netlist without
# scan_out. The synthesized netlist ties scan_out low, so its copy turns that
# port into a wire, and the check stops if the header did not take the edit.
define equiv_layout
	rm -rf $(1)
	mkdir -p $(1)/in
	sed -e '1,/);/ s/, *scan_out\b//' -e 's/^\( *\)output \(\[[0-9:]*\] \)\?scan_out;/\1wire \2scan_out;/' \
		$(2) > $(1)/in/golden.v
	! grep -q -E '^ *output .*scan_out;' $(1)/in/golden.v
	! sed -n '1,/);/p' $(1)/in/golden.v | grep -q -w scan_out
	cp $(3) $(1)/in/netlist.v
	$(call equiv_run,$(1),tools/eqcheck_layout.yaml.in,scan_en: 0)
endef

# Simulation of the testbench on the RTL: $(1) plusargs. With RANDOM_START=N the
# design starts from random two-state values drawn with seed N instead of X.
RANDOM_START ?=
define simulate
	$(POPPY) sim $(BENCH_FILES) $(RTL_FILES) $(addprefix -I ,$(BENCH_INCLUDES)) --top $(BENCH_TOP) --seed 1 \
		$(if $(RANDOM_START),--two-state=random:$(RANDOM_START) --two-state-module $(TOP)) $(1)
endef

# Stress runs of the testbench on the RTL; the driver appends the plusargs. With one
# thread a run still takes 1.1 to 1.4 cores, as the simulator keeps a second thread busy.
STRESS_SIMULATE = $(POPPY) sim $(BENCH_FILES) $(RTL_FILES) $(addprefix -I ,$(BENCH_INCLUDES)) --top $(BENCH_TOP) \
	--seed 1 --threads 1 --build-threads 1

# Scan shift of a routed netlist through every chain: $(1) folder, $(2) netlist,
# $(3) chain list. The driver appends its file list to the simulator command.
SCAN_SIMULATE = $(POPPY) sim -nospecify --timescale 1ns/1ps --top scan_shift_tb --seed 1 \
	--threads $(OWN_THREADS) --build-threads $(OWN_THREADS) -f
define scan_shift_check
	python3 scripts/check_scan_shift.py --netlist $(2) --chains $(3) \
		--liberty-dir $(PLATFORM_DIR)/lib/NLDM --build $(1) --simulate "$(SCAN_SIMULATE)"
endef

# Four-state run of the RTL from an all-X start, resets and one batch: $(1) folder,
# $(2) RTL files. Registers start unknown by default in this simulator.
define reset_x_simulation
	mkdir -p $(1)
	$(POPPY) sim --timescale 1ns/1ps $(2) $(wildcard tb/models/*.v) tests/own/reset_x_tb.sv \
		--top reset_x_tb --seed 1 --threads $(OWN_THREADS) --build-threads $(OWN_THREADS) \
		> $(1)/reset_x.log 2>&1 || { grep -v -w warning $(1)/reset_x.log | tail -20; exit 1; }
	grep -h -E '^(STATUS |ROOT_0: |rows |checked )' $(1)/reset_x.log
	grep -q '^RESET X PASS' $(1)/reset_x.log
endef

# Points that differ between two synthesized netlists, register by register with
# scan held off: $(1) folder, $(2) golden netlist, $(3) the other, $(4) list of the
# golden's point names written. A difference (exit 1) or registers without a partner
# (exit 2) are expected here. The list is taken from the report's diagnosis, which
# can name fewer failing points than it counts, so it is never taken as complete.
EQUIV_DIFFERENCES_INPUTS = tools/eqcheck_differences.yaml.in tools/tools.mk
define equiv_differences
	rm -rf $(1)
	mkdir -p $(1)/in
	cp $(2) $(1)/in/golden.v
	cp $(3) $(1)/in/netlist.v
	@sed -e "s|@TOP@|$(TOP)|g" \
		-e "s|@LIBERTY@|$(subst $() ,$(comma) ,$(foreach lib,$(EQUIV_LIBERTY),'$(lib)'))|" \
		-e "s|@CONSTANTS@|scan_en: 0|" -e "s|@THREADS@|$(THREADS)|" -e "s|@BUDGET@|$(EQUIV_BUDGET)|" \
		tools/eqcheck_differences.yaml.in > $(1)/job.yaml
	folder="$$(realpath $(1))"; status=0; \
		cd "$$folder" && $(EQCHECK) --config job.yaml > run.log 2>&1 || status=$$?; \
		grep -h -E 'Verdict|points that differ|rest on registers' run.log || tail -5 run.log; \
		test $$status -le 2
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); \
		found = [] if report["verdict"] == "EQUIVALENT" else report["diagnosis"]["failing"]; \
		print("\n".join(point["golden"] for point in found))' $(1)/report.json > $(4)
	@echo "$$(grep -c . $(4)) points named in $(4)"
endef

# Failing points of an equivalence run that found a difference, added to a list:
# $(1) folder of the run, $(2) list. A run that failed in any other way stops it.
define equiv_failing_points
python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); \
	found = [point["golden"] for point in report["diagnosis"]["failing"]]; \
	assert report["verdict"] == "NOT-EQUIVALENT" and found, "no difference to add"; \
	print("\n".join(found))' $(1)/report.json >> $(2)
endef
