# SPARE CELLS
# Read after the slice section of the Makefile, whose BANK_SPARE and SLICE_SPARE it takes. Spare
# clusters go into the fill of the routed bank and of the routed slice, which stay as they are.
SPARE_SCRIPT := scripts/spare_cells.tcl

.PHONY: spare-bank spare-slice spare-shift-bank release-checks

# BANK
$(BANK_SPARE)/5_6_spare.odb: $(BANK_OUT)/6_final.odb $(SPARE_SCRIPT) $(ROUTE_FLOW)
	@mkdir -p $(@D)
	$(bank_route_env) FLOW_OUT=$(@D) FLOW_INPUT=$< $(PNR_RUN) $(SPARE_SCRIPT) > $(@D)/5_6_spare.log 2>&1

$(BANK_SPARE)/6_final.odb: $(BANK_SPARE)/5_6_spare.odb $(ROUTE_FLOW)
	$(bank_route_env) FLOW_OUT=$(@D) FLOW_STEP=final FLOW_INPUT=$< $(PNR_RUN) flow/common/route.tcl > $(@D)/6_final.log 2>&1

$(BANK_SPARE)/6_final.v $(BANK_SPARE)/6_final.spef $(BANK_SPARE)/6_final.def: $(BANK_SPARE)/6_final.odb ;

$(BANK_SPARE)/6_final.gds: $(BANK_SPARE)/6_final.odb scripts/def2gds.py
	$(PYTHON_EXE) scripts/def2gds.py --lyt $(PLATFORM)/KLayout/asap7.lyt --def $(BANK_SPARE)/6_final.def \
	    $(addprefix --lef ,$(KIT_LEFS)) $(addprefix --gds ,$(GDS_LIBS)) --allow-empty '^fakeram' --no-timestamps --out $@

# Views as for the bank without spares, one session each.
$(BANK_SPARE)/llc_bank.lef: $(BANK_SPARE)/6_final.odb flow/bank/abstract.tcl
	FLOW_INPUT=$< FLOW_VIEW=lef FLOW_VIEW_OUT=$@ $(PNR_RUN) flow/bank/abstract.tcl > $(@D)/abstract_lef.log 2>&1

$(BANK_SPARE)/llc_bank_%.lib: $(BANK_SPARE)/6_final.odb $(BANK_SPARE)/6_final.spef flow/bank/abstract.tcl constraints/bank.sdc
	$(bank_env) FLOW_CORNER=$(shell echo $* | tr a-z A-Z) FLOW_INPUT=$< FLOW_SPEF=$(BANK_SPARE)/6_final.spef FLOW_VIEW=lib \
	    FLOW_VIEW_OUT=$@ $(PNR_RUN) flow/bank/abstract.tcl > $(@D)/abstract_$*.log 2>&1

$(BANK_SPARE)/llc_bank.chains: $(BANK_SPARE)/6_final.odb scripts/scan_chains.tcl
	FLOW_INPUT=$< SCAN_CHAINS_OUT=$@ $(PNR_RUN) scripts/scan_chains.tcl > $(@D)/scan_chains.log 2>&1

BANK_SPARE_VIEWS := $(BANK_SPARE)/llc_bank.lef $(foreach corner,ss tt ff,$(BANK_SPARE)/llc_bank_$(corner).lib) \
    $(BANK_SPARE)/llc_bank.chains

# The views of the bank with spares must keep the pins, the outline and the timing arcs of
# the routed bank: the LEF is equal but for the obstructions that the tie nets' wires add,
# the chains are equal, and every Liberty file has the same pins and arcs.
spare-bank: $(BANK_SPARE)/6_final.gds $(BANK_SPARE_VIEWS) $(BANK_OUT)/llc_bank.lef $(BANK_LIBS) $(BANK_OUT)/llc_bank.chains
	diff <(sed '/^  OBS/,/^  END/d' $(BANK_OUT)/llc_bank.lef) <(sed '/^  OBS/,/^  END/d' $(BANK_SPARE)/llc_bank.lef)
	cmp $(BANK_OUT)/llc_bank.chains $(BANK_SPARE)/llc_bank.chains
	for corner in ss tt ff; do \
	    $(PYTHON_EXE) scripts/lib_arcs.py $(BANK_OUT)/llc_bank_$$corner.lib $(BANK_SPARE)/llc_bank_$$corner.lib || exit 1; \
	done

# SLICE
spare_slice_env = $(slice_route_env) FLOW_OUT=$(SLICE_SPARE) FLOW_EXTRA_LEFS=$(BANK_SPARE)/llc_bank.lef \
    FLOW_EXTRA_LIBS=$(BANK_SPARE)/llc_bank_%corner.lib

$(SLICE_SPARE)/5_6_spare.odb: $(SLICE_HELD)/6_final.odb $(SPARE_SCRIPT) $(ROUTE_FLOW) flow/slice/settings.tcl $(BANK_SPARE_VIEWS)
	@mkdir -p $(@D)
	$(spare_slice_env) FLOW_INPUT=$< $(PNR_RUN) $(SPARE_SCRIPT) > $(@D)/5_6_spare.log 2>&1

$(SLICE_SPARE)/6_final.odb: $(SLICE_SPARE)/5_6_spare.odb
	$(spare_slice_env) FLOW_STEP=final FLOW_INPUT=$< $(PNR_RUN) flow/common/route.tcl > $(@D)/6_final.log 2>&1

$(SLICE_SPARE)/6_final.v $(SLICE_SPARE)/6_final.spef $(SLICE_SPARE)/6_final.def: $(SLICE_SPARE)/6_final.odb ;

$(SLICE_SPARE)/6_final.gds: $(SLICE_SPARE)/6_final.odb $(BANK_SPARE)/6_final.gds scripts/def2gds.py
	$(PYTHON_EXE) scripts/def2gds.py --lyt $(PLATFORM)/KLayout/asap7.lyt --def $(SLICE_SPARE)/6_final.def \
	    $(addprefix --lef ,$(KIT_LEFS) $(BANK_SPARE)/llc_bank.lef) $(addprefix --gds ,$(GDS_LIBS) $(BANK_SPARE)/6_final.gds) \
	    --allow-empty '^fakeram' --no-timestamps --out $@

$(SLICE_SPARE)/llc_slice.chains: $(SLICE_SPARE)/6_final.odb $(BANK_SPARE)/llc_bank.chains scripts/scan_chains.tcl
	SCAN_BLOCK_CHAINS="llc_bank $(BANK_SPARE)/llc_bank.chains" FLOW_INPUT=$< SCAN_CHAINS_OUT=$@ \
	    $(PNR_RUN) scripts/scan_chains.tcl > $(@D)/scan_chains.log 2>&1

spare-slice: $(SLICE_SPARE)/6_final.gds $(SLICE_SPARE)/llc_slice.chains

# OWN CHECKS
# The shift through every chain of the bank with spares, then the hand-off views, flat timing,
# clock levels, slews, the SLVT share, the netlist runs and the saturation test on the netlist
# of the slice with spares.
spare-shift-bank: $(BANK_SPARE)/llc_bank.chains $(BANK_SPARE)/6_final.v scripts/scan_shift.tcl
	@mkdir -p $(BANK_SPARE)/shift
	SCAN_SIM=$(SIM_NETLIST) tclsh scripts/scan_shift.tcl $(BANK_SPARE)/llc_bank.chains llc_bank $(BANK_SPARE)/shift/6_final \
	    $(BANK_SPARE)/6_final.v | tee $(BANK_SPARE)/shift/6_final.out
	grep -qx '10 macros quiet, 0 enabled in shift' $(BANK_SPARE)/shift/6_final.out

# Every group runs, and the target fails at the end if any did.
release-checks: spare-shift-bank $(SLICE_SPARE)/6_final.odb $(SLICE_SPARE)/llc_slice.chains
	@failed=0; \
	$(MAKE) --no-print-directory handoff || failed=1; \
	$(MAKE) --no-print-directory -k flat-timing clock-levels slew-check slew-check-case vt-share STA_DIR=$(BUILD)/sta_spare \
	    STA_BANK_NETLIST=$(BANK_SPARE)/6_final.v STA_BANK_SPEF=$(BANK_SPARE)/6_final.spef \
	    STA_SLICE_NETLIST=$(SLICE_SPARE)/6_final.v STA_SLICE_SPEF=$(SLICE_SPARE)/6_final.spef \
	    VT_BANK_DB=$(BANK_SPARE)/6_final.odb VT_SLICE_DB=$(SLICE_SPARE)/6_final.odb || failed=1; \
	$(MAKE) --no-print-directory -k netlist-sims NETSIM_DIR=$(BUILD)/netsim_spare NETSIM_BANK_NETLIST=$(BANK_SPARE)/6_final.v \
	    NETSIM_SLICE_NETLIST=$(SLICE_SPARE)/6_final.v NETSIM_SLICE_CHAINS=$(SLICE_SPARE)/llc_slice.chains || failed=1; \
	$(MAKE) --no-print-directory errors-bench-netlist ERRORS_NETLIST=$(SLICE_SPARE)/6_final.v || failed=1; \
	exit $$failed

# PICTURES
# Spares and their tie nets over the whole bank, and over the west half of the spine.
doc/layout/bank_spares.png: $(BANK_SPARE)/6_final.odb scripts/change_picture.py
	mkdir -p $(PICTURE_LOGS)
	$(PYTHON_EXE) scripts/change_picture.py --def $(BANK_SPARE)/6_final.def $(addprefix --lef ,$(KIT_LEFS)) \
	    --nets $(BANK_SPARE)/5_6_spare.nets --new '^spare_' --new-label "spare cells" --wire-label "tie nets" --width 400 \
	    --window 0 0 98.064 226.26 --out $@ > $(PICTURE_LOGS)/$(@F).log 2>&1

doc/layout/slice_spares.png: $(SLICE_SPARE)/6_final.odb scripts/change_picture.py
	mkdir -p $(PICTURE_LOGS)
	$(PYTHON_EXE) scripts/change_picture.py --def $(SLICE_SPARE)/6_final.def $(addprefix --lef ,$(KIT_LEFS) $(BANK_SPARE)/llc_bank.lef) \
	    --nets $(SLICE_SPARE)/5_6_spare.nets --new '^spare_' --new-label "spare cells" --wire-label "tie nets" \
	    --window 0 226 400 280 --out $@ > $(PICTURE_LOGS)/$(@F).log 2>&1
