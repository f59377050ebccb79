# HAND-OFF VIEWS
# Read after the slice section of the Makefile, whose BANK_SPARE and SLICE_SPARE it takes. Both
# levels come from their final databases with spares, which the variables may point at any build.
HANDOFF_DIR   := $(BUILD)/handoff
HANDOFF_BANK  ?= $(BANK_SPARE)
HANDOFF_SLICE ?= $(SLICE_SPARE)

HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES   := func shift capture mbist

.PHONY: handoff handoff-update

handoff_view = FLOW_INPUT=$(HANDOFF_SLICE)/6_final.odb FLOW_OUT=$(HANDOFF_DIR) FLOW_SDC=constraints/slice.sdc \
    FLOW_SPEF=$(HANDOFF_SLICE)/6_final.spef FLOW_EXTRA_LIBS=$(HANDOFF_BANK)/llc_bank_%corner.lib

# SLICE VIEWS
# One session for the abstract, one for each corner's timing model and one for each mode's
# constraints.
$(HANDOFF_DIR)/llc_slice.lef: $(HANDOFF_SLICE)/6_final.odb flow/slice/abstract.tcl
	@mkdir -p $(@D)
	$(handoff_view) FLOW_VIEW=lef FLOW_VIEW_OUT=$@ $(PNR_RUN) flow/slice/abstract.tcl > $(@D)/abstract_lef.log 2>&1

$(HANDOFF_DIR)/llc_slice_%.lib: $(HANDOFF_SLICE)/6_final.odb $(HANDOFF_SLICE)/6_final.spef $(HANDOFF_BANK)/llc_bank_%.lib \
                                flow/slice/abstract.tcl constraints/slice.sdc
	@mkdir -p $(@D)
	$(handoff_view) FLOW_CORNER=$(shell echo $* | tr a-z A-Z) FLOW_VIEW=lib FLOW_VIEW_OUT=$@ \
	    $(PNR_RUN) flow/slice/abstract.tcl > $(@D)/abstract_$*.log 2>&1

$(HANDOFF_DIR)/llc_slice_%.sdc: $(HANDOFF_SLICE)/6_final.odb $(HANDOFF_SLICE)/6_final.spef $(HANDOFF_BANK)/llc_bank_ss.lib \
                                flow/slice/abstract.tcl constraints/slice.sdc
	@mkdir -p $(@D)
	$(handoff_view) SIGNOFF_MODE=$* FLOW_VIEW=sdc FLOW_VIEW_OUT=$@ \
	    $(PNR_RUN) flow/slice/abstract.tcl > $(@D)/sdc_$*.log 2>&1

# COPIES
# The kit's extraction rules have one corner, so each level's SPEF stands for all three.
$(HANDOFF_DIR)/llc_slice.gds: $(HANDOFF_SLICE)/6_final.gds
$(HANDOFF_DIR)/llc_slice.v: $(HANDOFF_SLICE)/6_final.v
$(HANDOFF_DIR)/llc_slice.chains: $(HANDOFF_SLICE)/llc_slice.chains
$(HANDOFF_DIR)/llc_bank.gds: $(HANDOFF_BANK)/6_final.gds
$(HANDOFF_DIR)/llc_bank.v: $(HANDOFF_BANK)/6_final.v
$(HANDOFF_DIR)/llc_bank.chains: $(HANDOFF_BANK)/llc_bank.chains
$(HANDOFF_DIR)/llc_bank.lef: $(HANDOFF_BANK)/llc_bank.lef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(HANDOFF_DIR)/llc_bank_$(corner).lib: $(HANDOFF_BANK)/llc_bank_$(corner).lib))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(HANDOFF_DIR)/llc_slice_$(corner).spef: $(HANDOFF_SLICE)/6_final.spef))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(HANDOFF_DIR)/llc_bank_$(corner).spef: $(HANDOFF_BANK)/6_final.spef))

HANDOFF_COPIES := $(addprefix $(HANDOFF_DIR)/,llc_slice.gds llc_slice.v llc_slice.chains llc_bank.gds llc_bank.v \
    llc_bank.chains llc_bank.lef $(foreach corner,$(HANDOFF_CORNERS),llc_bank_$(corner).lib llc_slice_$(corner).spef \
    llc_bank_$(corner).spef))

$(HANDOFF_COPIES):
	@mkdir -p $(@D)
	cp $< $@

HANDOFF_VIEWS := $(HANDOFF_DIR)/llc_slice.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/llc_slice_$(corner).lib) \
    $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/llc_slice_$(mode).sdc)

# MBIST ACCESS
# The pattern and the document's tables come from one script, and the gate-level MBIST run
# reads the pattern.
$(HANDOFF_DIR)/llc_slice_mbist.pat $(HANDOFF_DIR)/mbist_sequence.inc &: scripts/mbist_pattern.tcl
	@mkdir -p $(@D)
	tclsh scripts/mbist_pattern.tcl $(HANDOFF_DIR)/llc_slice_mbist.pat $(HANDOFF_DIR)/mbist_sequence.inc

$(HANDOFF_DIR)/README.rst: handoff/README.rst
	@mkdir -p $(@D)
	cp $< $@

handoff: $(HANDOFF_VIEWS) $(HANDOFF_COPIES) $(HANDOFF_DIR)/llc_slice_mbist.pat $(HANDOFF_DIR)/README.rst
	@ls -l $(HANDOFF_DIR) | grep -v '\.log$$'

# The committed views follow the last build: run after a layout change, then commit them.
handoff-update: $(HANDOFF_DIR)/llc_slice.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/llc_slice_$(corner).lib) \
                $(HANDOFF_DIR)/llc_slice.chains $(HANDOFF_DIR)/llc_bank.chains $(HANDOFF_DIR)/llc_slice_mbist.pat
	cp $^ handoff/
	cp $(HANDOFF_DIR)/mbist_sequence.inc doc/
