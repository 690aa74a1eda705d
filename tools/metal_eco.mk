# Tool command lines of release 1.6's metal-only ECO, included by the Makefile after tools/tools.mk

# Netlist of a layout database for the equivalence checker, keeping the spares that a
# metal-only change uses: $(1) database, $(2) netlist, $(3) outputs to leave out,
# $(4) a file of two lines, the spares that stay and the spare flops to name after
# registers of the reference (SPARE=REGISTER). The other spares go, as in layout_netlist.
define layout_netlist_spares
	NETLIST_DB=$(1) NETLIST_OUT=$(2) DROP_PORTS="$(3)" DROP_SPARES=1 KEEP_SPARES=$(4) PLATFORM_DIR=$(PLATFORM_DIR) \
	$(LAYPNR) -exit -no_init -no_splash -threads $(THREADS) -log $(2).log tools/layout_netlist.tcl > /dev/null
	grep -h '^layout_netlist:' $(2).log
endef

# Saturation run of CYCLES, with the window count moved by the forcing module compiled
# beside the bench: $(1) folder, $(2) design files, $(3) more simulator options. A netlist
# runs without timing, with GATE_NETLIST defined so that the module writes into the state
# of the count's cells.
CYCLES_SAT_NETLIST_OPTIONS = -D GATE_NETLIST -nospecify --timescale 1ps/1ps
define cycles_sat_simulation
	mkdir -p $(1)
	$(POPPY) sim $(3) $(2) $(BENCH_FILES) $(addprefix -I ,$(BENCH_INCLUDES)) --top $(BENCH_TOP) --seed 1 \
		--threads $(OWN_THREADS) --build-threads $(OWN_THREADS) $(CYCLES_SAT_TEST) $(BENCH_PERIOD) \
		> $(1)/cycles_sat.log 2>&1 || { grep -v -w warning $(1)/cycles_sat.log | tail -20; exit 1; }
	grep -h -E '^cycles_sat_force: |: (after DONE|first STATUS read)' $(1)/cycles_sat.log
	grep -q '^CYCLES SAT PASS$$' $(1)/cycles_sat.log
	test "$$(grep -v -w warning $(1)/cycles_sat.log | tail -1)" = "BENCH PASS"
endef

# The ECO's netlist against the patched synthesis: $(1) folder, $(2) synthesized
# netlist, $(3) the ECO's netlist. As equiv_layout, with clock gates read as enables:
# synthesis numbers its clock gates anew for the patched RTL, so they pair by name with
# none of the layout's, and the registers behind them carry the proof.
EQUIV_ECO_INPUTS = tools/eqcheck_eco.yaml.in tools/metal_eco.mk tools/tools.mk
define equiv_eco
	rm -rf $(1)
	mkdir -p $(1)/in
	sed -e '1,/);/ s/, *scan_out\b//' -e 's/^\( *\)output \(\[[0-9:]*\] \)\?scan_out;/\1wire \2scan_out;/' \
		$(2) > $(1)/in/golden.v
	! grep -q -E '^ *output .*scan_out;' $(1)/in/golden.v
	cp $(3) $(1)/in/netlist.v
	$(call equiv_run,$(1),tools/eqcheck_eco.yaml.in,scan_en: 0)
endef

# Starts of the design, all flops at 1 or at a random draw, for the saturation run on a
# netlist from states other than unknown
CYCLES_SAT_START_ONES = --two-state=1 --two-state-module $(TOP)
CYCLES_SAT_START_RANDOM = --two-state=random:3 --two-state-module $(TOP)
