# COUNTER CLEAR ECO
# Read after the slice section of the Makefile and the hand-off views. Release 1.2's RTL, bench
# and scripts stay as they are: the change is a set of patches on a copy of the tree and a
# script on release 1.2's routed slice, which make rebuilds first.
ECO_DIR     := $(BUILD)/eco
ECO_TREE    := $(ECO_DIR)/tree
ECO_PATCHES := eco/01_counter_clear_rtl.patch eco/02_counter_clear_bench.patch eco/03_replacement_test.patch
ECO_START   ?= $(SLICE_OUT)
ECO_OUT     := $(FLOW_DIR)/slice_eco
ECO_REPEAT  := $(FLOW_DIR)/slice_eco_repeat
ECO_HANDOFF := $(BUILD)/handoff_eco
ECO_SOURCES := design.json $(wildcard rtl/*/*.sv tb/*.sv tb/*.txt tb/models/*.sv tools/*) scripts/run_bench.sh

.PHONY: eco-tree eco-bench eco-slice eco-repeat eco-handoff eco-handoff-update eco-checks

# PATCHED TREE
$(ECO_DIR)/design.json: $(ECO_PATCHES) $(ECO_SOURCES) eco/tree.py
	@mkdir -p $(@D)
	python3 eco/tree.py --out $(ECO_TREE) --design $@ $(ECO_PATCHES)

eco-tree: $(ECO_DIR)/design.json

# The new bench cases alone, in the copy, for CI.
ECO_BENCH_RUNS ?= eco/bench_runs.txt

eco-bench: $(ECO_DIR)/design.json
	cp $(ECO_BENCH_RUNS) $(ECO_TREE)/eco_runs.txt
	cd $(ECO_TREE) && BENCH_RUNS=eco_runs.txt BENCH_FOUR_STATE=0 bash scripts/run_bench.sh

# SYNTHESIS
# The patched top for the equivalence check, as release 1.2's top was synthesized.
$(ECO_DIR)/synth/netlist.v: $(ECO_DIR)/design.json constraints/slice.sdc $(SYNTH_SCRIPT) $(BANK_OUT)/llc_bank_ss.lib
	@mkdir -p $(@D)
	SYNTH_TOP=llc_slice SYNTH_FILES="$$(python3 eco/tree.py --files $< --skip $(ECO_TREE)/rtl/bank/)" \
	    SYNTH_EXTRA_LIBS=$(BANK_OUT)/llc_bank_ss.lib SYNTH_KEEP_HIERARCHY=llc_response_merge_stage \
	    SYNTH_SDC=constraints/slice.sdc SYNTH_OUT=$(@D) SIGNOFF_MODE=func $(SYNTH_RUN) > $(@D)/synth.log 2>&1

# LAYOUT
# The edit on release 1.2's final database, then fill, extraction and reports as in the flow's
# final step.
eco_env = $(slice_route_env) FLOW_OUT=$(1)

define eco_layout
$(1)/5_5_clear.odb: $(ECO_START)/6_final.odb eco/counter_clear.tcl $(SLICE_ROUTE_FLOW)
	@mkdir -p $(1)
	$(call eco_env,$(1)) FLOW_INPUT=$(ECO_START)/6_final.odb $(PNR_RUN) eco/counter_clear.tcl > $(1)/5_5_clear.log 2>&1

$(1)/6_final.odb: $(1)/5_5_clear.odb $(SLICE_ROUTE_FLOW)
	$(call eco_env,$(1)) FLOW_STEP=final FLOW_INPUT=$(1)/5_5_clear.odb $(PNR_RUN) flow/common/route.tcl > $(1)/6_final.log 2>&1

$(1)/6_final.v $(1)/6_final.spef $(1)/6_final.def: $(1)/6_final.odb ;

$(1)/6_final.gds: $(1)/6_final.odb $(BANK_OUT)/6_final.gds scripts/def2gds.py
	$(PYTHON_EXE) scripts/def2gds.py --lyt $(PLATFORM)/KLayout/asap7.lyt --def $(1)/6_final.def \
	    $(addprefix --lef ,$(KIT_LEFS) $(BANK_OUT)/llc_bank.lef) $(addprefix --gds ,$(GDS_LIBS) $(BANK_OUT)/6_final.gds) \
	    --allow-empty '^fakeram' --no-timestamps --out $(1)/6_final.gds
endef
$(eval $(call eco_layout,$(ECO_OUT)))
$(eval $(call eco_layout,$(ECO_REPEAT)))

$(ECO_OUT)/llc_slice.chains: $(ECO_OUT)/6_final.odb $(BANK_OUT)/llc_bank.chains scripts/scan_chains.tcl
	SCAN_BLOCK_CHAINS="llc_bank $(BANK_OUT)/llc_bank.chains" FLOW_INPUT=$< SCAN_CHAINS_OUT=$@ \
	    $(PNR_RUN) scripts/scan_chains.tcl > $(@D)/scan_chains.log 2>&1

eco-slice: $(ECO_OUT)/6_final.gds $(ECO_OUT)/llc_slice.chains $(ECO_DIR)/synth/netlist.v

# A second run of the ECO in its own folder must give the same layout, byte for byte.
eco-repeat: $(ECO_OUT)/6_final.gds $(ECO_REPEAT)/6_final.gds
	cmp $(ECO_OUT)/6_final.def $(ECO_REPEAT)/6_final.def
	cmp $(ECO_OUT)/6_final.gds $(ECO_REPEAT)/6_final.gds
	@echo "eco-repeat: DEF and GDS of both runs are equal"

# HAND-OFF VIEWS
eco-handoff: $(ECO_OUT)/6_final.gds $(ECO_OUT)/llc_slice.chains
	$(MAKE) --no-print-directory handoff HANDOFF_SLICE=$(ECO_OUT) HANDOFF_DIR=$(ECO_HANDOFF)

# Release 1.3's committed views follow the ECO's last build.
eco-handoff-update: eco-handoff
	cp $(addprefix $(ECO_HANDOFF)/,llc_slice.lef llc_slice_ss.lib llc_slice_tt.lib llc_slice_ff.lib llc_slice.chains \
	    llc_bank.chains llc_slice_mbist.pat) handoff/release-1.3/

# OWN CHECKS
# Flat timing, clock levels, slews, the SLVT share and the netlist runs, on the ECO's layout.
eco-checks: $(ECO_OUT)/6_final.odb $(ECO_OUT)/llc_slice.chains
	$(MAKE) --no-print-directory flat-timing clock-levels slew-check slew-check-case vt-share STA_DIR=$(BUILD)/sta_eco \
	    STA_SLICE_NETLIST=$(ECO_OUT)/6_final.v STA_SLICE_SPEF=$(ECO_OUT)/6_final.spef VT_SLICE_DB=$(ECO_OUT)/6_final.odb
	$(MAKE) --no-print-directory netlist-sims NETSIM_DIR=$(BUILD)/netsim_eco NETSIM_SLICE_NETLIST=$(ECO_OUT)/6_final.v \
	    NETSIM_SLICE_CHAINS=$(ECO_OUT)/llc_slice.chains NETSIM_MBIST_PATTERN=$(ECO_HANDOFF)/llc_slice_mbist.pat

# PICTURE
# The APB block and the clk registers along the west half of the spine, where the ECO's cells
# and the counters stand.
ECO_PICTURE_WINDOW ?= 0 245 160 275

doc/layout/slice_eco_region.png: $(ECO_OUT)/6_final.odb eco/picture.py
	mkdir -p $(PICTURE_LOGS)
	$(PYTHON_EXE) eco/picture.py --def $(ECO_OUT)/6_final.def $(addprefix --lef ,$(KIT_LEFS) $(BANK_OUT)/llc_bank.lef) \
	    --nets $(ECO_OUT)/5_5_clear.nets --window $(ECO_PICTURE_WINDOW) --out $@ > $(PICTURE_LOGS)/$(@F).log 2>&1
