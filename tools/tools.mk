# TOOLS
SYNTH := gatesyn
PNR   := laypnr
SIM   := poppy
EQUIV := eqcheck

THREADS ?= 8

# SYNTHESIS
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN     = $(SYNTH) $(SYNTH_SCRIPT)
SYNTH_REF     = $(SYNTH) ref --threads $(THREADS)

# PLACE AND ROUTE
# The router runs a Tcl file and exits; PNR_HOOKS adds the commands that only this router has.
PNR_RUN   = $(PNR) -threads $(THREADS) -exit
PNR_HOOKS := $(CURDIR)/tools/pnr_hooks.tcl

# EQUIVALENCE
EQUIV_RUN = $(EQUIV) --config

# SIMULATION
# A netlist run takes a file list and the testbench's top, from unknown registers without delays.
SIM_RUN = $(SIM) sim
SIM_NETLIST := tools/sim_netlist.sh
EQUIV_JOB = tools/eqcheck_job.sh

# Liberty for the reference: every Vt at SS, then the SRAM views.
ASAP7_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
REF_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,$(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*))) \
           $(ASAP7_LIB_DIR)/fakeram_256x64.lib $(ASAP7_LIB_DIR)/fakeram7_64x256.lib
SYNTH_REF_LIBS = $(addprefix --lib ,$(REF_LIBS))
