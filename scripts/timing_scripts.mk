# The fragment may be included ahead of the first target, which stays the default goal.
sta_goal := $(.DEFAULT_GOAL)

# FLAT TIMING
# The slice with its banks flat, from the routed netlists and SPEF of both levels. An empty SPEF
# variable times that level without wires, and STA_CLOCKS=ideal leaves the clocks ideal for a
# database without a tree.
STA_DIR           := build/sta
STA_BANK_NETLIST  ?= build/flow/bank_spare/6_final.v
STA_SLICE_NETLIST ?= build/flow/slice_spare/6_final.v
STA_BANK_SPEF     ?= build/flow/bank_spare/6_final.spef
STA_SLICE_SPEF    ?= build/flow/slice_spare/6_final.spef
STA_CLOCKS        ?= propagated
STA_LEVEL_LIMIT   ?= 30
VT_BANK_DB        ?= build/flow/bank_spare/6_final.odb
VT_SLICE_DB       ?= build/flow/slice_spare/6_final.odb

STA_CORNERS := SS FF
STA_MODES   := func shift capture mbist
STA_THREADS := 4
STA_CPUS_SS ?= 7-10
STA_CPUS_FF ?= 11-14

sta_env = STA_BANK_NETLIST=$(STA_BANK_NETLIST) STA_SLICE_NETLIST=$(STA_SLICE_NETLIST) \
    STA_BANK_SPEF='$(STA_BANK_SPEF)' STA_SLICE_SPEF='$(STA_SLICE_SPEF)' STA_CLOCKS=$(STA_CLOCKS) STA_OUT=$(STA_DIR)
sta_corner = $(word 1,$(subst _, ,$(1)))
sta_mode   = $(word 2,$(subst _, ,$(1)))

STA_RUNS := $(foreach corner,$(STA_CORNERS),$(foreach mode,$(STA_MODES),$(STA_DIR)/flat_$(corner)_$(mode).txt))
STA_LEVELS := $(foreach corner,$(STA_CORNERS),$(STA_DIR)/clock_levels_$(corner)_func.log)

.PHONY: flat-timing clock-levels vt-share slew-check slew-check-case sta-rerun
sta-rerun:

# Every run is made again, since the inputs are chosen by variables. The scripts check that the
# inputs exist, so that no target here rebuilds the layout.
$(STA_DIR)/flat_%.txt $(STA_DIR)/clock_levels_%.log: THREADS = $(STA_THREADS)

$(STA_DIR)/flat_%.txt: sta-rerun
	@mkdir -p $(@D)
	FLOW_CORNER=$(call sta_corner,$*) SIGNOFF_MODE=$(call sta_mode,$*) $(sta_env) \
	    taskset -c $(STA_CPUS_$(call sta_corner,$*)) $(PNR_RUN) scripts/flat_timing.tcl > $(@D)/flat_$*.log 2>&1 \
	    || { grep -v '^read ' $(@D)/flat_$*.log | tail -5; exit 1; }
	grep '^FLAT ' $(@D)/flat_$*.log | cut -d' ' -f2- > $@

# The modes of one corner run in turn on that corner's cores, and the two corners side by side.
define sta_chain
$(STA_DIR)/flat_$(1)_$(word 2,$(STA_MODES)).txt: | $(STA_DIR)/flat_$(1)_$(word 1,$(STA_MODES)).txt
$(STA_DIR)/flat_$(1)_$(word 3,$(STA_MODES)).txt: | $(STA_DIR)/flat_$(1)_$(word 2,$(STA_MODES)).txt
$(STA_DIR)/flat_$(1)_$(word 4,$(STA_MODES)).txt: | $(STA_DIR)/flat_$(1)_$(word 3,$(STA_MODES)).txt
endef
$(foreach corner,$(STA_CORNERS),$(eval $(call sta_chain,$(corner))))

flat-timing:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -j2 $(STA_RUNS)
	{ echo "corner mode parasitics clocks, then for setup and hold: class worst_ps tns_ps failing_ends"; \
	  cat $(STA_RUNS); } > $(STA_DIR)/flat_timing.txt
	cat $(STA_DIR)/flat_timing.txt
	grep -h '^LISTED ' $(STA_DIR)/flat_*.log
	$(PYTHON_EXE) scripts/flat_verdict.py $(STA_DIR)/flat_timing.txt

# CLOCK LEVELS
$(STA_DIR)/clock_levels_%.log: sta-rerun
	@mkdir -p $(@D)
	FLOW_CORNER=$(call sta_corner,$*) SIGNOFF_MODE=$(call sta_mode,$*) STA_LEVEL_LIMIT=$(STA_LEVEL_LIMIT) $(sta_env) \
	    taskset -c $(STA_CPUS_$(call sta_corner,$*)) $(PNR_RUN) scripts/clock_levels.tcl > $@.part 2>&1 \
	    || { grep -v '^read ' $@.part | tail -24; exit 1; }
	mv $@.part $@

clock-levels:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -j2 $(STA_LEVELS)
	grep -h -v '^read \|^\[INFO\|^generated-by' $(STA_LEVELS)

# SLVT SHARE
# The bank's figures are counted into the slice once for each placed copy.
vt-share: THREADS = $(STA_THREADS)
vt-share:
	@mkdir -p $(STA_DIR)
	VT_DB=$(VT_BANK_DB) taskset -c $(STA_CPUS_SS) $(PNR_RUN) scripts/vt_share.tcl > $(STA_DIR)/vt_share_bank.log 2>&1 \
	    || { tail -3 $(STA_DIR)/vt_share_bank.log; exit 1; }
	grep '^VT ' $(STA_DIR)/vt_share_bank.log > $(STA_DIR)/vt_share_bank.txt
	VT_DB=$(VT_SLICE_DB) VT_BLOCKS="llc_bank $(STA_DIR)/vt_share_bank.txt" taskset -c $(STA_CPUS_SS) \
	    $(PNR_RUN) scripts/vt_share.tcl > $(STA_DIR)/vt_share_slice.log 2>&1 \
	    || { tail -3 $(STA_DIR)/vt_share_slice.log; exit 1; }
	grep -h '^VT \|^counted' $(STA_DIR)/vt_share_bank.log $(STA_DIR)/vt_share_slice.log | tee $(STA_DIR)/vt_share.txt

# SLEWS ON THE ROUTER'S EXTRACTION
# Both levels flat in func mode, at SS and FF. The failing case tightens the limit to 250 ps,
# under the slowest port wire's slew, and must fail.
STA_SLEWS := $(foreach corner,$(STA_CORNERS),$(STA_DIR)/slew_$(corner)_func.log)
SLEW_LIMIT_PS ?=

$(STA_DIR)/slew_%.log: THREADS = $(STA_THREADS)
$(STA_DIR)/slew_%.log: sta-rerun
	@mkdir -p $(@D)
	FLOW_CORNER=$(call sta_corner,$*) SIGNOFF_MODE=$(call sta_mode,$*) SLEW_LIMIT_PS=$(SLEW_LIMIT_PS) $(sta_env) \
	    taskset -c $(STA_CPUS_$(call sta_corner,$*)) $(PNR_RUN) scripts/slew_check.tcl > $@.part 2>&1 \
	    || { grep '^SLEW \|Error' $@.part || tail -5 $@.part; exit 1; }
	mv $@.part $@

slew-check:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -j2 $(STA_SLEWS)
	grep -h '^SLEW ' $(STA_SLEWS)

slew-check-case:
	! $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory STA_DIR=$(STA_DIR)/slew_case \
	    SLEW_LIMIT_PS=250 $(STA_DIR)/slew_case/slew_SS_func.log
	grep '^SLEW FAIL SS func' $(STA_DIR)/slew_case/slew_SS_func.log.part

.DEFAULT_GOAL := $(sta_goal)
