include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

BUILD     := build
PYTHON_EXE ?= python3
SYNTH_DIR := $(BUILD)/synth
FLOW_DIR  := $(BUILD)/flow
PLATFORM  := $(FLOW_HOME)/platforms/asap7

# SOURCES
# The file lists come from the design descriptions, with the package first.
json_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
default_files = rtl/common/llc_pkg.sv $(filter-out rtl/common/llc_pkg.sv,$(wildcard rtl/common/*.sv)) $(wildcard $(1)/*.sv)

BANK_RTL  := $(if $(wildcard designs/bank.json),$(call json_files,designs/bank.json),$(call default_files,rtl/bank))
SLICE_RTL := $(if $(wildcard design.json),$(call json_files,design.json),$(call default_files,rtl/bank) $(wildcard rtl/slice/*.sv))

FLOW_COMMON := $(wildcard flow/common/*.tcl) scripts/utilization.tcl
BANK_FLOW   := $(FLOW_COMMON) $(filter-out flow/bank/abstract.tcl,$(wildcard flow/bank/*.tcl))
SLICE_FLOW  := $(FLOW_COMMON) $(wildcard flow/slice/*.tcl)

export FLOW_HOME THREADS PNR_HOOKS

.PHONY: ci all synth-bank synth-slice floorplan-bank place-bank route-bank bank-depths \
        floorplan-slice place-slice route-slice abstract-bank pictures \
        check-floorplan check-floorplan-case check-flow-cases ci-flow equivalence-flow clean-flow \
        scan-shift-bank check-floorplan-slice ci signoff final-bank final-slice cts-bank groute-bank \
        trial-route-bank cts-slice trial-route-slice congestion-slice cell-breakdown bench-depths held-read-slice \
        check-port-endpoints check-port-endpoints-case model

all: place-bank

# SYNTHESIS
$(SYNTH_DIR)/bank/netlist.v: $(BANK_RTL) constraints/bank.sdc $(SYNTH_SCRIPT)
	@mkdir -p $(@D)
	SYNTH_TOP=llc_bank SYNTH_FILES="$(BANK_RTL)" SYNTH_SDC=constraints/bank.sdc SYNTH_OUT=$(@D) \
	    SIGNOFF_MODE=func $(SYNTH_RUN) > $(@D)/synth.log 2>&1

synth-bank: $(SYNTH_DIR)/bank/netlist.v

# Trial builds for the write-data buffer depth, from a copy of the package with the depth
# changed. The package itself keeps the chosen depth.
BANK_DEPTHS := 1 2 3
$(SYNTH_DIR)/bank_depth%/netlist.v: $(BANK_RTL) constraints/bank.sdc $(SYNTH_SCRIPT)
	@mkdir -p $(@D)
	sed 's/\(WRITE_BUFFER_DEPTH *= *\)[0-9]*/\1$*/' rtl/common/llc_pkg.sv > $(@D)/llc_pkg.sv
	SYNTH_TOP=llc_bank SYNTH_FILES="$(@D)/llc_pkg.sv $(filter-out rtl/common/llc_pkg.sv,$(BANK_RTL))" \
	    SYNTH_SDC=constraints/bank.sdc SYNTH_OUT=$(@D) SIGNOFF_MODE=func \
	    $(SYNTH_RUN) > $(@D)/synth.log 2>&1

bank-depths: $(foreach depth,$(BANK_DEPTHS),$(SYNTH_DIR)/bank_depth$(depth)/netlist.v)
	@for depth in $(BANK_DEPTHS); do \
	    printf 'depth %s: ' $$depth; grep -E '^(cells|area)' $(SYNTH_DIR)/bank_depth$$depth/results.txt | paste -sd' '; \
	done

# The writes run and the disturbed write runs of tb/depth_runs.txt at each depth, with the
# same copies of the package. Every depth runs, and the target fails if any did.
bench-depths:
	@failed=0; for depth in $(BANK_DEPTHS); do \
	    mkdir -p $(BUILD)/tb_depth$$depth; \
	    sed 's/\(WRITE_BUFFER_DEPTH *= *\)[0-9]*/\1'$$depth'/' rtl/common/llc_pkg.sv > $(BUILD)/tb_depth$$depth/llc_pkg.sv; \
	    echo "depth $$depth"; \
	    BENCH_PACKAGE=$(BUILD)/tb_depth$$depth/llc_pkg.sv BENCH_BUILD=$(BUILD)/tb_depth$$depth \
	        BENCH_RUNS=tb/depth_runs.txt BENCH_FOUR_STATE=0 scripts/run_bench.sh || failed=1; \
	done; exit $$failed

# BANK LAYOUT
BANK_OUT := $(FLOW_DIR)/bank

# Views, chain description and shift come from the routed bank. CI takes them from the placed
# one (BANK_STAGE=3_4_placed), which leaves the clock tree and routing out of a landing check.
BANK_STAGE ?= 6_final
BANK_STAGE_NETLIST = $(if $(filter 6_final,$(BANK_STAGE)),$(BANK_OUT)/6_final.v,$(BANK_OUT)/llc_bank_placed.v)
BANK_STAGE_SPEF = $(if $(filter 6_final,$(BANK_STAGE)),$(BANK_OUT)/6_final.spef)
bank_env = FLOW_OUT=$(BANK_OUT) FLOW_SDC=constraints/bank.sdc SIGNOFF_MODE=func

$(BANK_OUT)/2_1_floorplan.odb: $(SYNTH_DIR)/bank/netlist.v $(BANK_FLOW)
	@mkdir -p $(@D)
	$(bank_env) FLOW_NETLIST=$< $(PNR_RUN) flow/bank/floorplan.tcl > $(@D)/2_1_floorplan.log 2>&1

$(BANK_OUT)/3_1_global.odb: $(BANK_OUT)/2_1_floorplan.odb flow/bank/place.tcl
	$(bank_env) FLOW_STEP=global FLOW_INPUT=$< $(PNR_RUN) flow/bank/place.tcl > $(@D)/3_1_global.log 2>&1

# Chains are stitched by the flops' places after global placement, and repair starts from there.
$(BANK_OUT)/3_1_scan.odb: $(BANK_OUT)/3_1_global.odb flow/common/scan_stitch.tcl
	$(bank_env) FLOW_INPUT=$< $(PNR_RUN) flow/common/scan_stitch.tcl > $(@D)/3_1_scan.log 2>&1

$(BANK_OUT)/3_2_repair.odb: $(BANK_OUT)/3_1_scan.odb flow/bank/place.tcl
	$(bank_env) FLOW_STEP=repair FLOW_INPUT=$< $(PNR_RUN) flow/bank/place.tcl > $(@D)/3_2_repair.log 2>&1

$(BANK_OUT)/3_3_timing.odb: $(BANK_OUT)/3_2_repair.odb flow/bank/place.tcl
	$(bank_env) FLOW_STEP=timing FLOW_INPUT=$< $(PNR_RUN) flow/bank/place.tcl > $(@D)/3_3_timing.log 2>&1

$(BANK_OUT)/3_4_placed.odb: $(BANK_OUT)/3_3_timing.odb flow/bank/place.tcl
	$(bank_env) FLOW_STEP=detail FLOW_INPUT=$< $(PNR_RUN) flow/bank/place.tcl > $(@D)/3_4_placed.log 2>&1

# EQUIVALENCE OF THE FLOW NETLIST
# The checker refuses links and inputs in its own folder, so it runs in the real folder with its
# inputs one level down. Scan outputs are taken off both sides and scan_en is held at 0.
BANK_EQ = $(realpath $(BUILD))/flow/bank/eq
EQUIV_STAGE ?= 3_4_placed

$(BANK_OUT)/eq/job.yaml: $(BANK_OUT)/$(EQUIV_STAGE).odb $(SYNTH_DIR)/bank/netlist.v $(EQUIV_JOB)
	rm -rf $(BANK_EQ) && mkdir -p $(BANK_EQ)/in
	$(SYNTH_REF) --top llc_bank $(SYNTH_REF_LIBS) --remove-port scan_out -o $(BANK_EQ)/in/ref.v \
	    --findings $(BANK_EQ)/in/ref.findings $(BANK_RTL) > $(BANK_EQ)/ref.log 2>&1
	FLOW_INPUT=$< FLOW_REMOVE_PORTS='scan_out*' FLOW_NETLIST_OUT=$(BANK_EQ)/in/net.v \
	    $(PNR_RUN) flow/common/write_netlist.tcl > $(BANK_EQ)/netlist.log 2>&1
	cp -r $(SYNTH_DIR)/bank/stages $(BANK_EQ)/in/stages
	$(EQUIV_JOB) $(BANK_EQ) llc_bank clk 'scan_en: 0'

equivalence-flow: $(BANK_OUT)/eq/job.yaml
	cd $(BANK_EQ) && $(EQUIV_RUN) job.yaml > run.log 2>&1 || { tail -20 run.log; exit 1; }
	@grep -m1 'Verdict' $(BANK_EQ)/run.log

# Trial global route of the placed bank, before the clock tree: the floorplan's test.
$(BANK_OUT)/trial/5_1_groute.odb: $(BANK_OUT)/3_4_placed.odb flow/bank/place.tcl
	@mkdir -p $(@D)
	$(bank_env) FLOW_OUT=$(@D) FLOW_STEP=route FLOW_INPUT=$< $(PNR_RUN) flow/bank/place.tcl > $(@D)/5_1_groute.log 2>&1

# CLOCK TREE AND ROUTING
# The slow and the fast corner are loaded together from the clock tree on, so that hold is
# repaired at both.
bank_route_env = $(bank_env) FLOW_LEVEL=bank FLOW_CORNERS="SS FF"
ROUTE_FLOW := flow/common/route.tcl flow/common/setup.tcl flow/common/report.tcl flow/bank/settings.tcl

$(BANK_OUT)/4_1_cts.odb: $(BANK_OUT)/3_4_placed.odb $(ROUTE_FLOW)
	$(bank_route_env) FLOW_STEP=cts FLOW_INPUT=$< $(PNR_RUN) flow/common/route.tcl > $(@D)/4_1_cts.log 2>&1

$(BANK_OUT)/5_1_groute.odb: $(BANK_OUT)/4_1_cts.odb $(ROUTE_FLOW)
	$(bank_route_env) FLOW_STEP=groute FLOW_INPUT=$< $(PNR_RUN) flow/common/route.tcl > $(@D)/5_1_groute.log 2>&1

$(BANK_OUT)/5_3_repair.odb: $(BANK_OUT)/5_1_groute.odb $(ROUTE_FLOW)
	$(bank_route_env) FLOW_STEP=droute FLOW_INPUT=$< $(PNR_RUN) flow/common/route.tcl > $(@D)/5_2_route.log 2>&1

# SCAN CHAINS
# Each level's description is traced from its placed database; the slice's reads the bank's for
# every bank instance.
$(BANK_OUT)/llc_bank.chains: $(BANK_OUT)/$(BANK_STAGE).odb scripts/scan_chains.tcl
	FLOW_INPUT=$< SCAN_CHAINS_OUT=$@ $(PNR_RUN) scripts/scan_chains.tcl > $(@D)/scan_chains.log 2>&1

$(BANK_OUT)/llc_bank_placed.v: $(BANK_OUT)/3_4_placed.odb flow/common/write_netlist.tcl
	FLOW_INPUT=$< FLOW_NETLIST_OUT=$@ $(PNR_RUN) flow/common/write_netlist.tcl > $(@D)/netlist_placed.log 2>&1

# Shift through every chain of the placed bank with all ten macros held off, then the same with
# two links swapped, which must fail on exactly those two cells, and with one macro's enables tied
# to scan_en, which must fail on that macro alone.
SHIFT_DIR := $(BANK_OUT)/shift
scan-shift-bank: $(BANK_OUT)/llc_bank.chains $(BANK_STAGE_NETLIST) scripts/scan_shift.tcl
	@mkdir -p $(SHIFT_DIR)
	SCAN_SIM=$(SIM_NETLIST) tclsh scripts/scan_shift.tcl $(BANK_OUT)/llc_bank.chains llc_bank $(SHIFT_DIR)/$(BANK_STAGE) \
	    $(BANK_STAGE_NETLIST) | tee $(SHIFT_DIR)/$(BANK_STAGE).out
	grep -qx '10 macros quiet, 0 enabled in shift' $(SHIFT_DIR)/$(BANK_STAGE).out
	tclsh tests/cases/scan_swapped_links.tcl $(BANK_OUT)/llc_bank.chains $(BANK_STAGE_NETLIST) $(SHIFT_DIR)/swapped.v
	! SCAN_SIM=$(SIM_NETLIST) tclsh scripts/scan_shift.tcl $(BANK_OUT)/llc_bank.chains llc_bank $(SHIFT_DIR)/swapped \
	    $(SHIFT_DIR)/swapped.v > $(SHIFT_DIR)/swapped.out 2>&1
	cat $(SHIFT_DIR)/swapped.out
	grep -q '^chain 0 cell 10 ' $(SHIFT_DIR)/swapped.out
	grep -q '^chain 0 cell 11 ' $(SHIFT_DIR)/swapped.out
	grep -q '^3 passed, 1 failed' $(SHIFT_DIR)/swapped.out
	tclsh tests/cases/scan_macro_enabled.tcl $(BANK_STAGE_NETLIST) $(SHIFT_DIR)/enabled.v u_data_3.u_ram
	! SCAN_SIM=$(SIM_NETLIST) tclsh scripts/scan_shift.tcl $(BANK_OUT)/llc_bank.chains llc_bank $(SHIFT_DIR)/enabled \
	    $(SHIFT_DIR)/enabled.v > $(SHIFT_DIR)/enabled.out 2>&1
	cat $(SHIFT_DIR)/enabled.out
	grep -q '^macro u_data_3.u_ram first enabled at edge 0' $(SHIFT_DIR)/enabled.out
	grep -qx '9 macros quiet, 1 enabled in shift' $(SHIFT_DIR)/enabled.out

floorplan-bank: $(BANK_OUT)/2_1_floorplan.odb
place-bank: $(BANK_OUT)/3_4_placed.odb
route-bank: $(BANK_OUT)/5_3_repair.odb
cts-bank: $(BANK_OUT)/4_1_cts.odb
groute-bank: $(BANK_OUT)/5_1_groute.odb
trial-route-bank: $(BANK_OUT)/trial/5_1_groute.odb

$(BANK_OUT)/6_final.odb: $(BANK_OUT)/5_3_repair.odb $(ROUTE_FLOW)
	$(bank_route_env) FLOW_STEP=final FLOW_INPUT=$< $(PNR_RUN) flow/common/route.tcl > $(@D)/6_final.log 2>&1

# GDS
# The routed DEF with the library cells' layouts; the SRAMs have none and stay empty.
GDS_LIBS = $(foreach vt,L R SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
$(BANK_OUT)/6_final.gds: $(BANK_OUT)/6_final.odb scripts/def2gds.py
	$(PYTHON_EXE) scripts/def2gds.py --lyt $(PLATFORM)/KLayout/asap7.lyt --def $(BANK_OUT)/6_final.def \
	    $(addprefix --lef ,$(KIT_LEFS)) $(addprefix --gds ,$(GDS_LIBS)) --allow-empty '^fakeram' --out $@

$(BANK_OUT)/6_final.v $(BANK_OUT)/6_final.spef: $(BANK_OUT)/6_final.odb ;

final-bank: $(BANK_OUT)/6_final.gds

# BANK VIEWS
# One session for each view, and the timing model from constraints without driving cells.
$(BANK_OUT)/llc_bank.lef: $(BANK_OUT)/$(BANK_STAGE).odb flow/bank/abstract.tcl
	FLOW_INPUT=$< FLOW_VIEW=lef FLOW_VIEW_OUT=$@ $(PNR_RUN) flow/bank/abstract.tcl > $(@D)/abstract_lef.log 2>&1

$(BANK_OUT)/llc_bank_%.lib: $(BANK_OUT)/$(BANK_STAGE).odb flow/bank/abstract.tcl constraints/bank.sdc
	$(bank_env) FLOW_CORNER=$(shell echo $* | tr a-z A-Z) FLOW_INPUT=$< FLOW_SPEF=$(BANK_STAGE_SPEF) FLOW_VIEW=lib FLOW_VIEW_OUT=$@ \
	    $(PNR_RUN) flow/bank/abstract.tcl > $(@D)/abstract_$*.log 2>&1

BANK_LIBS := $(foreach corner,ss tt ff,$(BANK_OUT)/llc_bank_$(corner).lib)
abstract-bank: $(BANK_OUT)/llc_bank.lef $(BANK_LIBS)

# SLICE
# The bank is a hardened block: synthesis and layout take its views, not its RTL. The slice
# places the bank with spares; CI, which takes the bank only to placement, names its folder.
SLICE_OUT   := $(FLOW_DIR)/slice
BANK_SPARE  := $(FLOW_DIR)/bank_spare
SLICE_SPARE := $(FLOW_DIR)/slice_spare
SLICE_BANK  ?= $(BANK_SPARE)
SLICE_TOP_RTL := $(filter-out rtl/bank/%,$(SLICE_RTL))
BANK_VIEWS := $(SLICE_BANK)/llc_bank.lef $(SLICE_BANK)/llc_bank_ss.lib

synth_slice = SYNTH_TOP=llc_slice SYNTH_FILES="$(1)" SYNTH_EXTRA_LIBS=$(SLICE_BANK)/llc_bank_ss.lib \
    SYNTH_KEEP_HIERARCHY=llc_response_merge_stage SYNTH_SDC=constraints/slice.sdc SYNTH_OUT=$(2) SIGNOFF_MODE=func $(SYNTH_RUN) > $(2)/synth.log 2>&1

$(SYNTH_DIR)/slice/netlist.v: $(SLICE_TOP_RTL) constraints/slice.sdc $(SYNTH_SCRIPT) $(SLICE_BANK)/llc_bank_ss.lib
	@mkdir -p $(@D)
	$(call synth_slice,$(SLICE_TOP_RTL),$(@D))

synth-slice: $(SYNTH_DIR)/slice/netlist.v

# BASE OF THE LAYOUT
# The slice is laid out from the netlist of release 1.5, whose clk registers are those of
# flow/base, and the held-read step brings the routed layout to the RTL of rtl/ (HELD READ
# STEP, below). The netlist that sign-off compares with the layout is the one of rtl/.
SLICE_BASE_RTL := $(patsubst rtl/slice/llc_clk_registers.sv,flow/base/llc_clk_registers.sv,$(SLICE_TOP_RTL))

$(SYNTH_DIR)/slice_base/netlist.v: $(SLICE_BASE_RTL) constraints/slice.sdc $(SYNTH_SCRIPT) $(SLICE_BANK)/llc_bank_ss.lib
	@mkdir -p $(@D)
	$(call synth_slice,$(SLICE_BASE_RTL),$(@D))

slice_env = FLOW_OUT=$(SLICE_OUT) FLOW_SDC=constraints/slice.sdc SIGNOFF_MODE=func \
    FLOW_EXTRA_LEFS=$(SLICE_BANK)/llc_bank.lef FLOW_EXTRA_LIBS=$(SLICE_BANK)/llc_bank_ss.lib

$(SLICE_OUT)/2_1_floorplan.odb: $(SYNTH_DIR)/slice_base/netlist.v $(BANK_VIEWS) $(SLICE_FLOW) flow/bank/settings.tcl
	@mkdir -p $(@D)
	$(slice_env) FLOW_NETLIST=$< $(PNR_RUN) flow/slice/floorplan.tcl > $(@D)/2_1_floorplan.log 2>&1

$(SLICE_OUT)/3_1_global.odb: $(SLICE_OUT)/2_1_floorplan.odb flow/slice/place.tcl
	$(slice_env) FLOW_STEP=global FLOW_INPUT=$< $(PNR_RUN) flow/slice/place.tcl > $(@D)/3_1_global.log 2>&1

$(SLICE_OUT)/3_1_scan.odb: $(SLICE_OUT)/3_1_global.odb flow/common/scan_stitch.tcl
	$(slice_env) SCAN_END_LOCKUP_UNGATED=1 FLOW_INPUT=$< $(PNR_RUN) flow/common/scan_stitch.tcl > $(@D)/3_1_scan.log 2>&1

$(SLICE_OUT)/3_4_placed.odb: $(SLICE_OUT)/3_1_scan.odb flow/slice/place.tcl
	$(slice_env) FLOW_STEP=detail FLOW_INPUT=$< $(PNR_RUN) flow/slice/place.tcl > $(@D)/3_4_placed.log 2>&1

$(SLICE_OUT)/trial/5_1_groute.odb: $(SLICE_OUT)/3_4_placed.odb flow/slice/place.tcl
	@mkdir -p $(@D)
	$(slice_env) FLOW_OUT=$(@D) FLOW_STEP=route FLOW_INPUT=$< \
	    $(PNR_RUN) flow/slice/place.tcl > $(@D)/5_1_groute.log 2>&1

# CLOCK TREE AND ROUTING
# The banks' views of both corners are loaded with the cells of each.
slice_route_env = FLOW_OUT=$(SLICE_OUT) FLOW_SDC=constraints/slice.sdc SIGNOFF_MODE=func FLOW_LEVEL=slice \
    FLOW_CORNERS="SS FF" FLOW_EXTRA_LEFS=$(SLICE_BANK)/llc_bank.lef FLOW_EXTRA_LIBS=$(SLICE_BANK)/llc_bank_%corner.lib
SLICE_ROUTE_FLOW := $(ROUTE_FLOW) flow/slice/settings.tcl $(SLICE_BANK)/llc_bank_ff.lib

$(SLICE_OUT)/4_1_cts.odb: $(SLICE_OUT)/3_4_placed.odb $(SLICE_ROUTE_FLOW)
	$(slice_route_env) FLOW_STEP=cts FLOW_INPUT=$< $(PNR_RUN) flow/common/route.tcl > $(@D)/4_1_cts.log 2>&1

$(SLICE_OUT)/5_1_groute.odb: $(SLICE_OUT)/4_1_cts.odb $(SLICE_ROUTE_FLOW)
	$(slice_route_env) FLOW_STEP=groute FLOW_INPUT=$< $(PNR_RUN) flow/common/route.tcl > $(@D)/5_1_groute.log 2>&1

$(SLICE_OUT)/5_3_repair.odb: $(SLICE_OUT)/5_1_groute.odb $(SLICE_ROUTE_FLOW)
	$(slice_route_env) FLOW_STEP=droute FLOW_INPUT=$< $(PNR_RUN) flow/common/route.tcl > $(@D)/5_2_route.log 2>&1

# A scripted ECO on the routed slice: the banks' clocks against the top's registers, and the
# nets across the south row that come near the slew limit.
$(SLICE_OUT)/5_3_eco.odb: $(SLICE_OUT)/5_3_repair.odb $(SLICE_ROUTE_FLOW)
	$(slice_route_env) FLOW_STEP=eco FLOW_INPUT=$< $(PNR_RUN) flow/common/route.tcl > $(@D)/5_3_eco.log 2>&1

# The crossing nets that sign-off still read over the slew limit after the ECO.
$(SLICE_OUT)/5_3_slews.odb: $(SLICE_OUT)/5_3_eco.odb $(SLICE_ROUTE_FLOW)
	$(slice_route_env) FLOW_STEP=slews FLOW_INPUT=$< $(PNR_RUN) flow/common/route.tcl > $(@D)/5_3_slews.log 2>&1

# Hold in shift mode, where clk and pclk are one clock, is repaired on the routed slice with the
# shift constraints alone.
$(SLICE_OUT)/5_4_shift.odb: $(SLICE_OUT)/5_3_slews.odb $(SLICE_ROUTE_FLOW)
	$(slice_route_env) SIGNOFF_MODE=shift FLOW_STEP=shift FLOW_INPUT=$< $(PNR_RUN) flow/common/route.tcl > $(@D)/5_4_shift.log 2>&1

$(SLICE_OUT)/6_final.odb: $(SLICE_OUT)/5_4_shift.odb $(SLICE_ROUTE_FLOW)
	$(slice_route_env) FLOW_STEP=final FLOW_INPUT=$< $(PNR_RUN) flow/common/route.tcl > $(@D)/6_final.log 2>&1

# The banks' GDS goes in last, so that the slice's cells and the banks' are one set.
$(SLICE_OUT)/6_final.gds: $(SLICE_OUT)/6_final.odb $(SLICE_BANK)/6_final.gds scripts/def2gds.py
	$(PYTHON_EXE) scripts/def2gds.py --lyt $(PLATFORM)/KLayout/asap7.lyt --def $(SLICE_OUT)/6_final.def \
	    $(addprefix --lef ,$(KIT_LEFS) $(SLICE_BANK)/llc_bank.lef) $(addprefix --gds ,$(GDS_LIBS) $(SLICE_BANK)/6_final.gds) \
	    --allow-empty '^fakeram' --out $@

$(SLICE_OUT)/6_final.v $(SLICE_OUT)/6_final.spef: $(SLICE_OUT)/6_final.odb ;

final-slice: $(SLICE_OUT)/6_final.gds

# HELD READ STEP
# An ECO on the routed slice: the clk registers' request_armed and its two gates, and the
# crossing nets that sign-off read over the slew limit on release 1.5's layout, routed again
# (scripts/held_read_eco.tcl). The flow's final step follows, and the spare stage starts from it.
SLICE_HELD := $(FLOW_DIR)/slice_held_read

$(SLICE_HELD)/5_5_held_read.odb: $(SLICE_OUT)/6_final.odb scripts/held_read_eco.tcl $(SLICE_ROUTE_FLOW)
	@mkdir -p $(@D)
	$(slice_route_env) FLOW_OUT=$(@D) FLOW_INPUT=$< $(PNR_RUN) scripts/held_read_eco.tcl > $(@D)/5_5_held_read.log 2>&1

$(SLICE_HELD)/6_final.odb: $(SLICE_HELD)/5_5_held_read.odb $(SLICE_ROUTE_FLOW)
	$(slice_route_env) FLOW_OUT=$(@D) FLOW_STEP=final FLOW_INPUT=$< $(PNR_RUN) flow/common/route.tcl > $(@D)/6_final.log 2>&1

$(SLICE_HELD)/6_final.v $(SLICE_HELD)/6_final.spef $(SLICE_HELD)/6_final.def: $(SLICE_HELD)/6_final.odb ;

held-read-slice: $(SLICE_HELD)/6_final.odb

# Picture of the step: the new cells and the nets whose pins changed beside the read request's
# synchronizer.
doc/layout/slice_held_read.png: $(SLICE_HELD)/6_final.odb scripts/change_picture.py
	mkdir -p $(PICTURE_LOGS)
	$(PYTHON_EXE) scripts/change_picture.py --def $(SLICE_HELD)/6_final.def $(addprefix --lef ,$(KIT_LEFS) $(SLICE_BANK)/llc_bank.lef) \
	    --nets $(SLICE_HELD)/5_5_held_read.nets --new '^(held_read_|u_clk_registers\.request_armed)' \
	    --new-label "new cells" --wire-label "nets routed again" --width 500 \
	    --window 30 244 46 254 --out $@ > $(PICTURE_LOGS)/$(@F).log 2>&1

$(SLICE_OUT)/llc_slice.chains: $(SLICE_OUT)/6_final.odb $(SLICE_BANK)/llc_bank.chains scripts/scan_chains.tcl
	SCAN_BLOCK_CHAINS="llc_bank $(SLICE_BANK)/llc_bank.chains" FLOW_INPUT=$< SCAN_CHAINS_OUT=$@ \
	    $(PNR_RUN) scripts/scan_chains.tcl > $(@D)/scan_chains.log 2>&1

# PORT ENDPOINTS
# Every pin that the request inputs and rsp_ready reach in the synthesized slice. Any end other
# than a register's data pin fails: a clock gate's enable, a bank pin or an output. The failing
# case feeds the head, spill and out gates from req_valid and rsp_ready, as the steering and
# crossbar of commit f26b634 did, and the check must fail on exactly those three.
PORT_CHECK = FLOW_EXTRA_LEFS=$(SLICE_BANK)/llc_bank.lef FLOW_EXTRA_LIBS=$(SLICE_BANK)/llc_bank_ss.lib $(PNR_RUN) scripts/port_endpoints.tcl
PORT_CASE_DIR := $(SYNTH_DIR)/slice_port_case
PORT_CASE_FILES := rtl/slice/llc_request_steer.sv rtl/slice/llc_response_xbar.sv

check-port-endpoints: $(SYNTH_DIR)/slice/netlist.v $(BANK_VIEWS) scripts/port_endpoints.tcl
	PORT_CHECK_NETLIST=$< PORT_CHECK_REPORT=$(SYNTH_DIR)/slice/port_endpoints.txt $(PORT_CHECK) \
	    > $(SYNTH_DIR)/slice/port_endpoints.log 2>&1 || { grep -E '^(FAIL|PORT|Error)' $(SYNTH_DIR)/slice/port_endpoints.log; exit 1; }
	grep -E '^(FAIL|PORT)' $(SYNTH_DIR)/slice/port_endpoints.log

$(PORT_CASE_DIR)/netlist.v: $(SLICE_TOP_RTL) constraints/slice.sdc $(SYNTH_SCRIPT) $(SLICE_BANK)/llc_bank_ss.lib
	@mkdir -p $(@D)/rtl
	sed 's/\.enable   (head_load),/.enable   (head_load | req_valid),/; s/\.enable   (spill_load),/.enable   (spill_load | req_valid),/' \
	    rtl/slice/llc_request_steer.sv > $(@D)/rtl/llc_request_steer.sv
	sed 's/\.enable   (out_enable),/.enable   (out_enable | rsp_ready),/' rtl/slice/llc_response_xbar.sv > $(@D)/rtl/llc_response_xbar.sv
	test $$(cat $(@D)/rtl/*.sv | grep -c '_load | req_valid\|out_enable | rsp_ready') -eq 3
	SYNTH_TOP=llc_slice SYNTH_FILES="$(foreach file,$(SLICE_TOP_RTL),$(if $(filter $(PORT_CASE_FILES),$(file)),$(@D)/rtl/$(notdir $(file)),$(file)))" \
	    SYNTH_EXTRA_LIBS=$(SLICE_BANK)/llc_bank_ss.lib SYNTH_KEEP_HIERARCHY=llc_response_merge_stage SYNTH_SDC=constraints/slice.sdc \
	    SYNTH_OUT=$(@D) SIGNOFF_MODE=func $(SYNTH_RUN) > $(@D)/synth.log 2>&1

check-port-endpoints-case: $(PORT_CASE_DIR)/netlist.v $(BANK_VIEWS) scripts/port_endpoints.tcl
	! PORT_CHECK_NETLIST=$< PORT_CHECK_REPORT=$(PORT_CASE_DIR)/port_endpoints.txt $(PORT_CHECK) > $(PORT_CASE_DIR)/port_endpoints.log 2>&1
	grep -E '^(FAIL|PORT)' $(PORT_CASE_DIR)/port_endpoints.log
	grep -q '^FAIL  rsp_ready u_response_xbar.u_out_gate.u_icg/ENA ' $(PORT_CASE_DIR)/port_endpoints.log
	grep -q '^FAIL  req_valid u_request_steer.u_head_gate.u_icg/ENA ' $(PORT_CASE_DIR)/port_endpoints.log
	grep -q '^FAIL  req_valid u_request_steer.u_spill_gate.u_icg/ENA ' $(PORT_CASE_DIR)/port_endpoints.log
	test $$(grep -c '^FAIL ' $(PORT_CASE_DIR)/port_endpoints.log) -eq 3

# Free tracks and overflow of a global route by region: edge rows, bank rows, port bands and
# their feet, and the spine.
CONGESTION_STAGE ?= 5_1_groute
$(SLICE_OUT)/$(CONGESTION_STAGE).regions.txt: $(SLICE_OUT)/$(CONGESTION_STAGE).odb scripts/congestion_regions.tcl
	FLOW_INPUT=$< CONGESTION_OUT=$@ $(PNR_RUN) scripts/congestion_regions.tcl > $(@D)/$(CONGESTION_STAGE).regions.log 2>&1
	cat $@

congestion-slice: $(SLICE_OUT)/$(CONGESTION_STAGE).regions.txt

floorplan-slice: $(SLICE_OUT)/2_1_floorplan.odb
place-slice: $(SLICE_OUT)/3_4_placed.odb
route-slice: $(SLICE_OUT)/5_3_repair.odb
cts-slice: $(SLICE_OUT)/4_1_cts.odb
trial-route-slice: $(SLICE_OUT)/trial/5_1_groute.odb

include scripts/netlist_sims.mk
include scripts/timing_scripts.mk
include scripts/handoff.mk

# CHECKS
KIT_LEFS = $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
           $(PLATFORM)/lef/fakeram_256x64.lef $(PLATFORM)/lef/fakeram7_64x256.lef
CHECK_STAGE ?= 3_4_placed

check-floorplan: $(BANK_OUT)/$(CHECK_STAGE).odb
	CHECK_DEF=$(BANK_OUT)/$(CHECK_STAGE).def CHECK_LEFS="$(KIT_LEFS)" \
	    openroad -no_splash -exit scripts/check_floorplan.tcl 2>&1 | grep -v '^\[INFO' | tee $(BANK_OUT)/check_floorplan.log

# The failing cases must fail on the rules that they break, or the check proves nothing.
check-floorplan-case: $(BANK_OUT)/$(CHECK_STAGE).odb
	CHECK_DEF=$(BANK_OUT)/$(CHECK_STAGE).def CHECK_LEFS="$(KIT_LEFS)" CHECK_CASE=tests/cases/floorplan_turned_macro.tcl \
	    openroad -no_splash -exit scripts/check_floorplan.tcl > $(BANK_OUT)/check_floorplan_case.log 2>&1 || true
	grep -v '^\[INFO' $(BANK_OUT)/check_floorplan_case.log
	grep -q '^FAIL  macro_orientation' $(BANK_OUT)/check_floorplan_case.log
	grep -q '^FAIL  pin_side' $(BANK_OUT)/check_floorplan_case.log
	grep -q '^FAIL  clock_pin' $(BANK_OUT)/check_floorplan_case.log
	grep -q '^FAIL  port_band' $(BANK_OUT)/check_floorplan_case.log
	grep -q '^CHECK FAIL' $(BANK_OUT)/check_floorplan_case.log
	CHECK_DEF=$(BANK_OUT)/$(CHECK_STAGE).def CHECK_LEFS="$(KIT_LEFS)" CHECK_CASE=tests/cases/scan_lockup_removed.tcl \
	    openroad -no_splash -exit scripts/check_floorplan.tcl > $(BANK_OUT)/check_scan_case.log 2>&1 || true
	grep -v '^\[INFO' $(BANK_OUT)/check_scan_case.log
	grep -q '^FAIL  scan_chains' $(BANK_OUT)/check_scan_case.log
	grep -q '^FAIL  scan_lockups' $(BANK_OUT)/check_scan_case.log
	grep -q '^CHECK FAIL' $(BANK_OUT)/check_scan_case.log

check-floorplan-slice: $(SLICE_OUT)/3_4_placed.odb $(SLICE_BANK)/llc_bank.chains
	CHECK_LEVEL=slice CHECK_DEF=$(SLICE_OUT)/3_4_placed.def CHECK_LEFS="$(KIT_LEFS) $(SLICE_BANK)/llc_bank.lef" \
	    CHECK_BLOCK_CHAINS=$(SLICE_BANK)/llc_bank.chains \
	    openroad -no_splash -exit scripts/check_floorplan.tcl 2>&1 | grep -v '^\[INFO' | tee $(SLICE_OUT)/check_floorplan.log
	CHECK_LEVEL=slice CHECK_DEF=$(SLICE_OUT)/3_4_placed.def CHECK_LEFS="$(KIT_LEFS) $(SLICE_BANK)/llc_bank.lef" \
	    CHECK_BLOCK_CHAINS=$(SLICE_BANK)/llc_bank.chains CHECK_CASE=tests/cases/slice_narrow_spine.tcl \
	    openroad -no_splash -exit scripts/check_floorplan.tcl > $(SLICE_OUT)/check_floorplan_case.log 2>&1 || true
	grep -q '^FAIL  spine_height' $(SLICE_OUT)/check_floorplan_case.log
	grep -q '^CHECK FAIL' $(SLICE_OUT)/check_floorplan_case.log
	$(PYTHON_EXE) scripts/check_sources.py $(SLICE_OUT)/2_1_floorplan.def $(SLICE_BANK)/llc_bank.lef \
	    | tee $(SLICE_OUT)/check_sources.log
	sed '/^sources.VDD/s/\["M6", [0-9.]*, [0-9.]*\], //' signoff/bank_common.toml > $(SLICE_OUT)/bank_source_dropped.toml
	! $(PYTHON_EXE) scripts/check_sources.py $(SLICE_OUT)/2_1_floorplan.def $(SLICE_BANK)/llc_bank.lef \
	    --bank-config $(SLICE_OUT)/bank_source_dropped.toml > $(SLICE_OUT)/check_sources_case.log
	grep -q '^FAIL  .*sources.VDD differs' $(SLICE_OUT)/check_sources_case.log

# Each stage stops on a constraint that matches nothing and on an unconstrained endpoint; these
# two cases must stop it.
FLOW_CASES := $(FLOW_DIR)/bank_cases
check-flow-cases: $(BANK_OUT)/2_1_floorplan.odb
	@mkdir -p $(FLOW_CASES)
	! FLOW_OUT=$(FLOW_CASES) FLOW_SDC=tests/cases/bank_unmatched.sdc FLOW_STEP=global FLOW_INPUT=$< \
	    $(PNR_RUN) flow/bank/place.tcl > $(FLOW_CASES)/unmatched.log 2>&1
	grep -q 'constraints that match nothing' $(FLOW_CASES)/unmatched.log
	! FLOW_OUT=$(FLOW_CASES) FLOW_SDC=tests/cases/bank_clock_only.sdc FLOW_STEP=global FLOW_INPUT=$< \
	    $(PNR_RUN) flow/bank/place.tcl > $(FLOW_CASES)/clock_only.log 2>&1
	grep -q 'unconstrained endpoints, listed' $(FLOW_CASES)/clock_only.log
	@echo "flow checks stopped both failing cases"

# CONTINUOUS INTEGRATION
# The bank through legal placement, with its chains stitched after global placement: legal
# placement costs under a minute more and lets the floorplan check judge halos on legal cells.
# Then the floorplan and scan check with its failing cases, the flow's own stage checks, the
# shift through every chain and the equivalence of the placed netlist with the RTL.
ci-flow: $(BANK_OUT)/3_4_placed.odb
	$(MAKE) check-floorplan CHECK_STAGE=3_4_placed
	$(MAKE) check-floorplan-case CHECK_STAGE=3_4_placed
	$(MAKE) check-flow-cases
	$(MAKE) scan-shift-bank
	$(MAKE) equivalence-flow EQUIV_STAGE=3_4_placed

# Release build: both levels laid out with their spare stages, signed off with --record, and the
# own checks on the layouts handed off (scripts/signoff.sh).
signoff:
	bash scripts/signoff.sh

# The saturation test of ERRORS, whose counter loads are forces inside the slice that sign-off's
# bench may not hold, so the load module is added to these runs only.
errors-bench:
	BENCH_BUILD=$(BUILD)/tb_errors BENCH_RUNS=tests/errors_bench_runs.txt BENCH_EXTRA=tb/llc_counter_load.sv \
	    BENCH_FOUR_STATE=0 bash scripts/run_bench.sh

# The protocol and pipeline models (model/Makefile), outside CI. They need Debian's rumur.
model:
	$(MAKE) -C model model

# Landing checks: the bench and mutants of both levels, the bank flow with its checks and
# equivalence, and early sign-off of both levels, in three lanes (scripts/ci.sh).
ci:
	bash scripts/ci.sh

# PICTURES
# PICTURE_BANK and PICTURE_SLICE may name the flow folders of another build, whose databases are
# then only read. The bank's straps are drawn over its cells, the slice's under them, since the
# M8 straps stand only a few pixels apart at this size.
PICTURE_BANK  ?= $(SLICE_BANK)
PICTURE_SLICE ?= $(SLICE_OUT)
PICTURE_LOGS  := $(BUILD)/pictures
BANK_PICTURE  := --straps M5 --straps M6 --straps-on-top --block-label "SRAM macros" --width 400
SLICE_PICTURE := --straps M8 --straps M9 --block-label "bank partitions" --width 500
picture = mkdir -p $(PICTURE_LOGS) && $(PYTHON_EXE) flow/common/picture.py --def $(1) \
    $(addprefix --lef ,$(KIT_LEFS) $(2)) $(3) --out $@ > $(PICTURE_LOGS)/$(@F).log 2>&1

doc/layout/bank_placed.png: $(PICTURE_BANK)/3_4_placed.odb flow/common/picture.py
	$(call picture,$(PICTURE_BANK)/3_4_placed.def,,$(BANK_PICTURE))

doc/layout/bank_final.png: $(PICTURE_BANK)/6_final.odb flow/common/picture.py
	$(call picture,$(PICTURE_BANK)/6_final.def,,$(BANK_PICTURE))

doc/layout/slice_placed.png: $(PICTURE_SLICE)/3_4_placed.odb $(PICTURE_BANK)/llc_bank.lef flow/common/picture.py
	$(call picture,$(PICTURE_SLICE)/3_4_placed.def,$(PICTURE_BANK)/llc_bank.lef,$(SLICE_PICTURE))

doc/layout/slice_final.png: $(PICTURE_SLICE)/6_final.odb $(PICTURE_BANK)/llc_bank.lef flow/common/picture.py
	$(call picture,$(PICTURE_SLICE)/6_final.def,$(PICTURE_BANK)/llc_bank.lef,$(SLICE_PICTURE) --wires M7)

pictures: doc/layout/bank_placed.png doc/layout/slice_placed.png doc/layout/bank_final.png doc/layout/slice_final.png

# CELL BREAKDOWN
# Cells of each level by kind at every stage from synthesis to the final layout.
BREAKDOWN_STAGES := 3_1_scan 3_4_placed 4_1_cts 5_1_groute 6_final
breakdown = BREAKDOWN_LEFS="$(KIT_LEFS) $(2)" BREAKDOWN_STAGE=$(3) $(1) \
    openroad -no_splash -exit scripts/cell_breakdown.tcl 2>&1 | grep '^BREAKDOWN' | sed 's/^BREAKDOWN //'

$(BUILD)/reports/cell_breakdown.txt: scripts/cell_breakdown.tcl $(BANK_OUT)/6_final.odb $(SLICE_OUT)/6_final.odb
	@mkdir -p $(@D)
	echo "level stage kind=count/area_um2" > $@.part
	$(call breakdown,BREAKDOWN_VERILOG=$(SYNTH_DIR)/bank/netlist.v BREAKDOWN_TOP=llc_bank,,synth) | sed 's/^/bank /' >> $@.part
	$(foreach stage,$(BREAKDOWN_STAGES),$(call breakdown,BREAKDOWN_DEF=$(BANK_OUT)/$(stage).def,,$(stage)) | sed 's/^/bank /' >> $@.part;)
	$(call breakdown,BREAKDOWN_VERILOG=$(SYNTH_DIR)/slice/netlist.v BREAKDOWN_TOP=llc_slice,$(SLICE_BANK)/llc_bank.lef,synth) | sed 's/^/slice /' >> $@.part
	$(foreach stage,$(BREAKDOWN_STAGES),$(call breakdown,BREAKDOWN_DEF=$(SLICE_OUT)/$(stage).def,$(SLICE_BANK)/llc_bank.lef,$(stage)) | sed 's/^/slice /' >> $@.part;)
	test $$(wc -l < $@.part) -eq 13
	mv $@.part $@
	cat $@

cell-breakdown: $(BUILD)/reports/cell_breakdown.txt

clean-flow:
	rm -rf $(FLOW_DIR) $(SYNTH_DIR)

include scripts/spares.mk
