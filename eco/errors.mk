# ERRORS SATURATION ECO
# Read after eco/eco.mk. Release 1.4's saturating ERRORS is two more patches on release 1.3's
# three, applied to a copy of its own.
ERRORS_DIR     := $(BUILD)/eco14
ERRORS_TREE    := $(ERRORS_DIR)/tree
ERRORS_PATCHES := $(ECO_PATCHES) eco/04_errors_saturate_rtl.patch eco/05_errors_saturate_bench.patch

.PHONY: errors-tree errors-bench errors-bench-netlist

# PATCHED TREE
$(ERRORS_DIR)/design.json: $(ERRORS_PATCHES) $(ECO_SOURCES) eco/tree.py
	@mkdir -p $(@D)
	python3 eco/tree.py --out $(ERRORS_TREE) --design $@ $(ERRORS_PATCHES)

errors-tree: $(ERRORS_DIR)/design.json

# BENCH
# The saturation test alone, in the copy, for CI. Its counter loads are forces inside the slice,
# which sign-off's bench may not hold, so the load module is added to these runs only.
ERRORS_BENCH_RUNS ?= eco/errors_bench_runs.txt

errors-bench: $(ERRORS_DIR)/design.json
	cp $(ERRORS_BENCH_RUNS) $(ERRORS_TREE)/errors_runs.txt
	cd $(ERRORS_TREE) && BENCH_RUNS=errors_runs.txt BENCH_EXTRA=tb/llc_counter_load.sv BENCH_FOUR_STATE=0 \
	    bash scripts/run_bench.sh

# SYNTHESIS
# The patched top, as release 1.3's was synthesized.
$(ERRORS_DIR)/synth/netlist.v: $(ERRORS_DIR)/design.json constraints/slice.sdc $(SYNTH_SCRIPT) $(BANK_OUT)/llc_bank_ss.lib
	@mkdir -p $(@D)
	SYNTH_TOP=llc_slice SYNTH_FILES="$$(python3 eco/tree.py --files $< --skip $(ERRORS_TREE)/rtl/bank/)" \
	    SYNTH_EXTRA_LIBS=$(BANK_OUT)/llc_bank_ss.lib SYNTH_KEEP_HIERARCHY=llc_response_merge_stage \
	    SYNTH_SDC=constraints/slice.sdc SYNTH_OUT=$(@D) SIGNOFF_MODE=func $(SYNTH_RUN) > $(@D)/synth.log 2>&1

# NETLIST RUNS
# The saturation test on a netlist of the patched top, from unknown registers, with the banks'
# RTL. The load module of these runs forces the D pins of the counters' flops by their names in
# the netlist. ERRORS_NETLIST may name a later netlist of the same top.
ERRORS_NETLIST ?= $(ERRORS_DIR)/synth/netlist.v
ERRORS_NETSIM  := $(ERRORS_DIR)/netsim
ERRORS_NETSIM_BENCH := $(addprefix $(ERRORS_TREE)/tb/,llc_pins_pkg.sv llc_ref_pkg.sv llc_bench_pkg.sv llc_slice_tb.sv \
    netlist/llc_counter_load_netlist.sv)

$(ERRORS_NETSIM)/cells.v: scripts/netsim_cells.tcl
	@mkdir -p $(@D)
	tclsh scripts/netsim_cells.tcl $@

errors-bench-netlist: $(ERRORS_DIR)/design.json $(ERRORS_NETLIST) $(ERRORS_NETSIM)/cells.v
	python3 eco/tree.py --files $< --skip $(ERRORS_TREE)/rtl/slice/ | tr ' ' '\n' > $(ERRORS_NETSIM)/files.f
	printf '%s\n' $(ERRORS_NETSIM)/cells.v tb/models/fakeram_256x64.sv tb/models/fakeram7_64x256.sv $(ERRORS_NETLIST) \
	    $(ERRORS_NETSIM_BENCH) >> $(ERRORS_NETSIM)/files.f
	@failed=0; while read -r line; do \
	    log=$(ERRORS_NETSIM)/$$(echo "$$line" | sed 's/^+//; s/ +/,/g; s/[^A-Za-z0-9_=,.-]/_/g').log; \
	    if timeout $(NETSIM_TIMEOUT) $(NETSIM_SIM) $(ERRORS_NETSIM)/files.f llc_slice_tb $$line +period_ns=0.943 > $$log 2>&1 \
	        && grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	        echo "$$line: PASS"; \
	    else \
	        echo "$$line: FAIL"; grep -m 5 'BENCH FAIL' $$log | sed 's/^/    /'; failed=1; \
	    fi; \
	done < $(ERRORS_BENCH_RUNS); exit $$failed
