# GATE-LEVEL SIMULATIONS
# Read after the slice section of the Makefile, whose BANK_SPARE and SLICE_SPARE it takes. The
# netlists are variables, so that each check can be pointed at any stage of either level.
NETSIM_DIR           := $(BUILD)/netsim
NETSIM_BANK_NETLIST  ?= $(BANK_SPARE)/6_final.v
NETSIM_SLICE_NETLIST ?= $(SLICE_SPARE)/6_final.v
NETSIM_SLICE_CHAINS  ?= $(SLICE_SPARE)/llc_slice.chains
NETSIM_SIM           ?= tools/sim_netlist_run.sh
NETSIM_TIMEOUT       ?= 1800
NETSIM_MBIST_PATTERN ?= $(BUILD)/handoff/llc_slice_mbist.pat

.PHONY: mbist-netlist reset-check-netlist scan-shift-slice netlist-sims errors-bench-netlist

netsim_run = NETSIM_SIM=$(NETSIM_SIM) NETSIM_TIMEOUT=$(NETSIM_TIMEOUT) scripts/netsim_run.sh

# MODELS AND FILE LISTS
# The kit's cell models are read from the platform on every build.
$(NETSIM_DIR)/cells.v: scripts/netsim_cells.tcl
	@mkdir -p $(@D)
	tclsh scripts/netsim_cells.tcl $@

NETSIM_MODELS := $(NETSIM_DIR)/cells.v tb/models/fakeram_256x64.sv tb/models/fakeram7_64x256.sv
NETSIM_SLICE_FILES = tb/netlist/llc_slice_netlist_tb.sv $(NETSIM_MODELS) $(NETSIM_BANK_NETLIST) $(NETSIM_SLICE_NETLIST)
NETSIM_BANK_FILES  = tb/netlist/llc_bank_reset_tb.sv $(NETSIM_MODELS) $(NETSIM_BANK_NETLIST)

$(NETSIM_DIR)/slice_placed.v: $(SLICE_OUT)/3_4_placed.odb flow/common/write_netlist.tcl
	@mkdir -p $(@D)
	FLOW_INPUT=$< FLOW_NETLIST_OUT=$@ $(PNR_RUN) flow/common/write_netlist.tcl > $(@D)/slice_placed.log 2>&1

# MBIST
# The hand-off pattern on the TAP pins, March C- on all 80 macros: clean, then with a stuck bit
# in one data macro, which must be the only one to fail, and in one map macro without telling
# the testbench, which must fail the run on that macro alone.
mbist_run = $(netsim_run) $(NETSIM_DIR)/mbist/$(1).log $(NETSIM_DIR)/mbist/files.f llc_slice_netlist_tb +test=mbist \
    +mbist_pattern=$(NETSIM_MBIST_PATTERN)

mbist-netlist: $(NETSIM_SLICE_FILES) $(NETSIM_MBIST_PATTERN)
	@mkdir -p $(NETSIM_DIR)/mbist
	printf '%s\n' $(NETSIM_SLICE_FILES) > $(NETSIM_DIR)/mbist/files.f
	$(call mbist_run,clean)
	$(call mbist_run,fault_52) +mbist_fault=u_bank_5.u_data_2 +mbist_expect=52
	grep -qx 'NETSIM MBIST failing macros: 52' $(NETSIM_DIR)/mbist/fault_52.log
	! $(call mbist_run,fault_69_unexpected) +mbist_fault=u_bank_6.u_map
	grep -qx 'NETSIM MBIST failing macros: 69' $(NETSIM_DIR)/mbist/fault_69_unexpected.log
	grep -q 'macro 69 (u_bank_6 u_map) reads 1, expected 0' $(NETSIM_DIR)/mbist/fault_69_unexpected.log
	@echo "mbist-netlist: 80 macros passed, and both faults were found in their macro alone"

# FOUR-STATE RESET CHECK
# From unknown registers, every reset applied and released; then each reset in turn is never
# asserted, which must leave the outputs of its domain unknown.
reset-check-netlist: $(NETSIM_SLICE_FILES) $(NETSIM_BANK_FILES)
	@mkdir -p $(NETSIM_DIR)/reset
	printf '%s\n' $(NETSIM_SLICE_FILES) > $(NETSIM_DIR)/reset/slice.f
	printf '%s\n' $(NETSIM_BANK_FILES) > $(NETSIM_DIR)/reset/bank.f
	$(netsim_run) $(NETSIM_DIR)/reset/slice.log $(NETSIM_DIR)/reset/slice.f llc_slice_netlist_tb +test=reset
	$(netsim_run) $(NETSIM_DIR)/reset/bank.log $(NETSIM_DIR)/reset/bank.f llc_bank_reset_tb
	! $(netsim_run) $(NETSIM_DIR)/reset/slice_no_rst_n.log $(NETSIM_DIR)/reset/slice.f llc_slice_netlist_tb \
	    +test=reset +never_assert=rst_n
	grep -q 'unknown after the resets: req_ready rsp_valid ' $(NETSIM_DIR)/reset/slice_no_rst_n.log
	! $(netsim_run) $(NETSIM_DIR)/reset/slice_no_presetn.log $(NETSIM_DIR)/reset/slice.f llc_slice_netlist_tb \
	    +test=reset +never_assert=presetn
	grep -q 'unknown after the resets:.* apb_pready' $(NETSIM_DIR)/reset/slice_no_presetn.log
	! $(netsim_run) $(NETSIM_DIR)/reset/slice_no_trst_n.log $(NETSIM_DIR)/reset/slice.f llc_slice_netlist_tb \
	    +test=reset +never_assert=trst_n
	grep -q 'unknown after the resets:.* jtag_tdo' $(NETSIM_DIR)/reset/slice_no_trst_n.log
	! $(netsim_run) $(NETSIM_DIR)/reset/bank_no_rst_n.log $(NETSIM_DIR)/reset/bank.f llc_bank_reset_tb \
	    +never_assert=rst_n
	grep -q 'unknown after rst_n: rsp_valid wbuf_free init_done' $(NETSIM_DIR)/reset/bank_no_rst_n.log
	@echo "reset-check-netlist: every control output known at both levels, and unknown without its reset"

# SLICE SCAN SHIFT
# Every chain of the slice through its banks with all 80 macros held off, then two links swapped in
# the top's segment of chain 0 (the sixth and seventh cells behind bank 0's chain), then the inputs of bank 1's chains 0 and 1 crossed, which keeps every length. The
# crossing breaks slice chains 4 and 5, but the summary line counts failed chains among the first
# 40 messages alone, which all name chain 4.
NETSIM_SHIFT = SCAN_SIM="timeout $(NETSIM_TIMEOUT) $(NETSIM_SIM)" tclsh scripts/scan_shift.tcl $(NETSIM_SLICE_CHAINS) llc_slice

scan-shift-slice: $(NETSIM_SLICE_CHAINS) $(NETSIM_SLICE_NETLIST) $(NETSIM_BANK_NETLIST) scripts/scan_shift.tcl
	@mkdir -p $(NETSIM_DIR)/shift
	$(NETSIM_SHIFT) $(NETSIM_DIR)/shift/good $(NETSIM_SLICE_NETLIST) $(NETSIM_BANK_NETLIST) | tee $(NETSIM_DIR)/shift/good.out
	grep -qx '32 passed, 0 failed' $(NETSIM_DIR)/shift/good.out
	grep -qx '80 macros quiet, 0 enabled in shift' $(NETSIM_DIR)/shift/good.out
	tclsh tests/cases/scan_swapped_links.tcl $(NETSIM_SLICE_CHAINS) $(NETSIM_SLICE_NETLIST) $(NETSIM_DIR)/shift/swapped.v own | tee $(NETSIM_DIR)/shift/swapped_cells.txt
	! $(NETSIM_SHIFT) $(NETSIM_DIR)/shift/swapped $(NETSIM_DIR)/shift/swapped.v $(NETSIM_BANK_NETLIST) \
	    > $(NETSIM_DIR)/shift/swapped.out 2>&1
	head -4 $(NETSIM_DIR)/shift/swapped.out; tail -1 $(NETSIM_DIR)/shift/swapped.out
	grep -q "^chain 0 cell $$(awk '/^swapped links/{print $$4}' $(NETSIM_DIR)/shift/swapped_cells.txt) " $(NETSIM_DIR)/shift/swapped.out
	grep -q "^chain 0 cell $$(awk '/^swapped links/{print $$6}' $(NETSIM_DIR)/shift/swapped_cells.txt) " $(NETSIM_DIR)/shift/swapped.out
	grep -qx '31 passed, 1 failed' $(NETSIM_DIR)/shift/swapped.out
	tclsh scripts/scan_crossed_bank_inputs.tcl $(NETSIM_SLICE_NETLIST) $(NETSIM_DIR)/shift/crossed.v u_bank_1
	! $(NETSIM_SHIFT) $(NETSIM_DIR)/shift/crossed $(NETSIM_DIR)/shift/crossed.v $(NETSIM_BANK_NETLIST) \
	    > $(NETSIM_DIR)/shift/crossed.out 2>&1
	head -4 $(NETSIM_DIR)/shift/crossed.out
	grep -q '^chain 4 cell [0-9]* u_bank_1/' $(NETSIM_DIR)/shift/crossed.out
	@echo "scan-shift-slice: 32 chains shifted, and both broken netlists failed"

netlist-sims: mbist-netlist reset-check-netlist scan-shift-slice

# SATURATION OF ERRORS
# The saturation test on a netlist of the top, from unknown registers, with the banks' RTL.
# Its load module forces the D pins of the counters' flops by their names in the netlist.
ERRORS_NETLIST ?= $(NETSIM_SLICE_NETLIST)
ERRORS_NETSIM  := $(NETSIM_DIR)/errors
ERRORS_NETSIM_BENCH := $(addprefix tb/,llc_pins_pkg.sv llc_ref_pkg.sv llc_bench_pkg.sv llc_slice_tb.sv \
    netlist/llc_counter_load_netlist.sv)

errors-bench-netlist: $(ERRORS_NETLIST) $(NETSIM_DIR)/cells.v
	@mkdir -p $(ERRORS_NETSIM)
	printf '%s\n' $(filter-out rtl/slice/%,$(SLICE_RTL)) $(NETSIM_MODELS) $(ERRORS_NETLIST) $(ERRORS_NETSIM_BENCH) \
	    > $(ERRORS_NETSIM)/files.f
	@failed=0; while read -r line; do \
	    log=$(ERRORS_NETSIM)/$$(echo "$$line" | sed 's/^+//; s/ +/,/g; s/[^A-Za-z0-9_=,.-]/_/g').log; \
	    if timeout $(NETSIM_TIMEOUT) $(NETSIM_SIM) $(ERRORS_NETSIM)/files.f llc_slice_tb $$line +period_ns=0.943 > $$log 2>&1 \
	        && grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	        echo "$$line: PASS"; \
	    else \
	        echo "$$line: FAIL"; grep -m 5 'BENCH FAIL' $$log | sed 's/^/    /'; failed=1; \
	    fi; \
	done < tests/errors_bench_runs.txt; exit $$failed
