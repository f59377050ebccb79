# METAL-ONLY ECO
# Read after eco/spares.mk and eco/errors.mk. The ERRORS saturation on spare cells of the
# slice with spares, in metal and vias alone, then fill, extraction and reports as in the
# flow's final step.
METAL_SCRIPT  := eco/errors_saturate.tcl
METAL_OUT     := $(FLOW_DIR)/slice_metal
METAL_REPEAT  := $(FLOW_DIR)/slice_metal_repeat
METAL_HANDOFF := $(BUILD)/handoff_metal

.PHONY: metal-slice metal-repeat metal-handoff metal-handoff-update metal-checks

define metal_layout
$(1)/5_7_errors.odb: $(SLICE_SPARE)/6_final.odb $(METAL_SCRIPT) $(SLICE_ROUTE_FLOW) $(BANK_SPARE_VIEWS)
	@mkdir -p $(1)
	$(spare_slice_env) FLOW_OUT=$(1) FLOW_INPUT=$(SLICE_SPARE)/6_final.odb $(PNR_RUN) $(METAL_SCRIPT) > $(1)/5_7_errors.log 2>&1

$(1)/6_final.odb: $(1)/5_7_errors.odb
	$(spare_slice_env) FLOW_OUT=$(1) FLOW_STEP=final FLOW_INPUT=$(1)/5_7_errors.odb $(PNR_RUN) flow/common/route.tcl > $(1)/6_final.log 2>&1

$(1)/6_final.v $(1)/6_final.spef $(1)/6_final.def: $(1)/6_final.odb ;

$(1)/6_final.gds: $(1)/6_final.odb $(BANK_SPARE)/6_final.gds scripts/def2gds.py
	$(PYTHON_EXE) scripts/def2gds.py --lyt $(PLATFORM)/KLayout/asap7.lyt --def $(1)/6_final.def \
	    $(addprefix --lef ,$(KIT_LEFS) $(BANK_SPARE)/llc_bank.lef) $(addprefix --gds ,$(GDS_LIBS) $(BANK_SPARE)/6_final.gds) \
	    --allow-empty '^fakeram' --no-timestamps --out $(1)/6_final.gds
endef
$(eval $(call metal_layout,$(METAL_OUT)))
$(eval $(call metal_layout,$(METAL_REPEAT)))

$(METAL_OUT)/llc_slice.chains: $(METAL_OUT)/6_final.odb $(BANK_SPARE)/llc_bank.chains scripts/scan_chains.tcl
	SCAN_BLOCK_CHAINS="llc_bank $(BANK_SPARE)/llc_bank.chains" FLOW_INPUT=$< SCAN_CHAINS_OUT=$@ \
	    $(PNR_RUN) scripts/scan_chains.tcl > $(@D)/scan_chains.log 2>&1

metal-slice: $(METAL_OUT)/6_final.gds $(METAL_OUT)/llc_slice.chains $(ERRORS_DIR)/synth/netlist.v

# A second run in its own folder must give the same layout, byte for byte.
metal-repeat: $(METAL_OUT)/6_final.gds $(METAL_REPEAT)/6_final.gds
	cmp $(METAL_OUT)/6_final.def $(METAL_REPEAT)/6_final.def
	cmp $(METAL_OUT)/6_final.gds $(METAL_REPEAT)/6_final.gds
	@echo "metal-repeat: DEF and GDS of both runs are equal"

# HAND-OFF VIEWS
metal-handoff: $(METAL_OUT)/6_final.gds $(METAL_OUT)/llc_slice.chains $(BANK_SPARE_VIEWS)
	$(MAKE) --no-print-directory handoff HANDOFF_BANK=$(BANK_SPARE) HANDOFF_SLICE=$(METAL_OUT) HANDOFF_DIR=$(METAL_HANDOFF)

# The committed views follow the last build of release 1.4.
metal-handoff-update: metal-handoff
	cp $(addprefix $(METAL_HANDOFF)/,llc_slice.lef llc_slice_ss.lib llc_slice_tt.lib llc_slice_ff.lib llc_slice.chains \
	    llc_bank.chains llc_slice_mbist.pat) handoff/
	cp $(METAL_HANDOFF)/mbist_sequence.inc doc/

# OWN CHECKS
# Flat timing, clock levels, slews, the SLVT share and the netlist runs on the ECO's layout with
# the bank with spares, and the saturation test on the ECO's netlist.
metal-checks: $(METAL_OUT)/6_final.odb $(METAL_OUT)/llc_slice.chains
	$(MAKE) --no-print-directory metal-handoff
	$(MAKE) --no-print-directory flat-timing clock-levels slew-check slew-check-case vt-share STA_DIR=$(BUILD)/sta_metal \
	    STA_BANK_NETLIST=$(BANK_SPARE)/6_final.v STA_BANK_SPEF=$(BANK_SPARE)/6_final.spef \
	    STA_SLICE_NETLIST=$(METAL_OUT)/6_final.v STA_SLICE_SPEF=$(METAL_OUT)/6_final.spef \
	    VT_BANK_DB=$(BANK_SPARE)/6_final.odb VT_SLICE_DB=$(METAL_OUT)/6_final.odb
	$(MAKE) --no-print-directory netlist-sims NETSIM_DIR=$(BUILD)/netsim_metal NETSIM_BANK_NETLIST=$(BANK_SPARE)/6_final.v \
	    NETSIM_SLICE_NETLIST=$(METAL_OUT)/6_final.v NETSIM_SLICE_CHAINS=$(METAL_OUT)/llc_slice.chains \
	    NETSIM_MBIST_PATTERN=$(METAL_HANDOFF)/llc_slice_mbist.pat
	$(MAKE) --no-print-directory errors-bench-netlist ERRORS_NETLIST=$(METAL_OUT)/6_final.v

# PICTURE
# The west half of the spine, from the counter's flops to the pulse register.
METAL_PICTURE_WINDOW ?= 0 236 190 272

doc/layout/slice_metal_region.png: $(METAL_OUT)/6_final.odb eco/picture.py
	mkdir -p $(PICTURE_LOGS)
	$(PYTHON_EXE) eco/picture.py --def $(METAL_OUT)/6_final.def $(addprefix --lef ,$(KIT_LEFS) $(BANK_SPARE)/llc_bank.lef) \
	    --nets $(METAL_OUT)/5_7_errors.nets --new "^($$(awk '!/^#/ {print $$1}' $(METAL_OUT)/5_7_errors.spares | paste -sd'|'))$$" \
	    --new-label "spare cells that the ECO uses" --window $(METAL_PICTURE_WINDOW) --out $@ > $(PICTURE_LOGS)/$(@F).log 2>&1
